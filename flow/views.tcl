# one corner's timing view of the routed block; the typical session also writes the abstract,
# the netlist, the parasitics and the constraints
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(VIEWS)/wfu.spef.$::env(CORNER)
write_spef $spef
read_spef $spef

write_timing_model -library_name wfu_$::env(CORNER) -cell_name wfu $::env(VIEWS)/wfu_$::env(CORNER).lib

if {$::env(CORNER) eq "typical"} {
  file rename -force $spef $::env(VIEWS)/wfu.spef
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/wfu.lef
  write_verilog $::env(VIEWS)/wfu.v
} else {
  file delete $spef
}
