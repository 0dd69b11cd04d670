# synthesis
SYNTH_EXE      ?= gatesyn
SYNTH_THREADS  ?= 8
SYNTH_SCRIPT   := tools/synth.tcl

# place and route; the stock flow takes it as OPENROAD_EXE
OPENROAD_EXE   ?= /usr/local/bin/laypnr

# timer settings of the views' sessions
VIEWS_TOOL_TCL := tools/views.tcl

# simulation
SIM_EXE        ?= poppy
SIM_OPTIONS    ?= --seed 1

# equivalence
EQUIV_EXE      ?= eqcheck
EQUIV_BUDGET_S ?= 3600
EQUIV_THREADS  ?= 8

# synthesis of $(1) (top), SDC $(2), RTL files $(3), include folders $(4), into folder $(5)
synth_command = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_INCLUDES="$(4)" \
  $(SYNTH_EXE) $(SYNTH_SCRIPT) $(5) $(2) $(1) $(3)

# equivalence of the placed netlist with the RTL
# the job runs in the real folder (eqcheck refuses paths through links) with its inputs one folder below;
# scan_en is held at 0 and the scan outputs, which the RTL ties low, are taken off both sides
empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_NETLIST ?= $(WFU_PLACED_NETLIST)
EQUIV_RUN     ?= eqcheck
EQUIV_DIR   = $(realpath $(WFU_BUILD))/$(EQUIV_RUN)
EQUIV_LIBS  = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(WFU_CELL_LIBS) $(WFU_SRAM_LIBS),'$(lib)')))

.PHONY: equivalence
equivalence: $(EQUIV_NETLIST)
	rm -rf $(WFU_BUILD)/$(EQUIV_RUN) && mkdir -p $(WFU_BUILD)/$(EQUIV_RUN)/in
	$(SYNTH_EXE) ref --top $(WFU_TOP) $(addprefix --lib ,$(WFU_CELL_LIBS) $(WFU_SRAM_LIBS)) \
	  $(addprefix -I ,$(WFU_RTL_INCLUDES)) --remove-port scan_out --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(WFU_RTL_FILES) \
	  > $(WFU_BUILD)/$(EQUIV_RUN)/ref.log 2>&1 || (tail -20 $(WFU_BUILD)/$(EQUIV_RUN)/ref.log; exit 1)
	$(PYTHON_EXE) scripts/drop_ports.py $(WFU_TOP) $(EQUIV_NETLIST) $(EQUIV_DIR)/in/placed.v scan_out
	cp -r $(WFU_SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(WFU_TOP)|g' -e "s|@LIBS@|$(EQUIV_LIBS)|" \
	    -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    tools/eqcheck_place.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -8 eqcheck.log; exit $$status
