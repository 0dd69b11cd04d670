source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# the stock stages set the don't-use list each in their own script, and this stage is not one
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
}

proc slacks {} {
  list [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]
}

# signal ports whose net meets logic with no buffer or inverter between: the sign-off wants one
# at each port, and the repair's buffer removal can take it (ing_valid in the speed grade, run r31)
proc bare_ports {block} {
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  return $bare
}

extract
set before [slacks]
set bare [bare_ports $block]
set report [open $::env(REPORTS_DIR)/eco.txt w]
puts $report [format "%-8s %10s %10s %10s" stage setup_slow hold_slow hold_fast]
puts $report [format "%-8s %10.1f %10.1f %10.1f" routed {*}$before]
puts $report "ports without a buffer: [llength $bare] $bare"

if {[lindex $before 0] >= 0 && [lindex $before 1] >= 0 && [lindex $before 2] >= 0 && ![llength $bare]} {
  puts $report "no violations: the routed database is kept as it is"
  close $report
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# cells as they stand, to find the nets that the repair touches
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# repair on extracted parasitics; decaps and fillers make room and come back afterwards
remove_fillers
global_route -start_incremental
foreach port $bare {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[[$block findBTerm $port] getNet] getName] \
    -buffer_name eco_port_buffer -net_name eco_port_net
}
repair_timing -setup_margin $::env(WFU_ECO_SETUP_MARGIN) -hold_margin $::env(WFU_ECO_HOLD_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
detailed_placement
check_placement -verbose

# each net at a new, moved or resized cell loses its wires and is routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets routed again"

filler_placement [concat $::env(WFU_DECAP_CELLS) $::env(WFU_GAP_CELLS)]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
filler_placement $::env(WFU_FILL_CELLS)
global_connect
check_placement

extract
set after [slacks]
puts $report [format "%-8s %10.1f %10.1f %10.1f" eco {*}$after]
puts $report "nets routed again: [dict size $touched]"
puts $report "ports without a buffer after the repair: [llength [bare_ports $block]]"
close $report
write_db $::env(RESULTS_DIR)/5_route.odb
