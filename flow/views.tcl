# one mode and corner of the routed block; the functional typical session also writes the
# abstract, the netlist and the parasitics
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(VIEWS_TOOL_TCL) ne ""} { source $::env(VIEWS_TOOL_TCL) }

# the kit has one rule set, so every corner gets the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set name wfu_$::env(MODE)_$::env(CORNER)
set spef $::env(VIEWS)/$name.spef
write_spef $spef
read_spef $spef

write_timing_model -library_name $name -cell_name wfu $::env(VIEWS)/$name.lib

# The model leaves out set_max_delay, so a setup check that the constraints bound with
# -ignore_clock_latency comes out with the capture clock's latency credited. A second model with
# ideal clocks gives those checks without the credit, and the recipe takes them from it.
unset_propagated_clock [all_clocks]
write_timing_model -library_name $name -cell_name wfu $::env(VIEWS)/$name.ideal.lib

if {$::env(MODE) eq "func" && $::env(CORNER) eq "typical"} {
  file rename -force $spef $::env(VIEWS)/wfu.spef
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/wfu.lef
  write_verilog $::env(VIEWS)/wfu.v
} else {
  file delete $spef
}
