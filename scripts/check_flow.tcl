# one mode of the placed block, for scripts/check_flow.py: WFU_LEFS, WFU_LIBS, DEF, SDC and PARTS
# come from the environment, and each part of the output opens with a line '== part'
foreach lef $::env(WFU_LEFS) { read_lef $lef }
foreach lib $::env(WFU_LIBS) { read_liberty $lib }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

puts "== sdc $::env(SDC)"
read_sdc $::env(SDC)

puts "== setup"
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so a mode that holds scan_en
# would leave every gated register untimed here (the sign-off times them). The hold moves from the
# port to the scan flops' SE pins, which leaves the gates free as in func and shifts the flops alike.
set scan_enable [get_ports scan_en]
if {[sta::pin_sim_logic_value [sta::get_port_pin $scan_enable]] eq "1"} {
  unset_case_analysis $scan_enable
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter {ref_name =~ SDF*} *] -filter {lib_pin_name == SE}]
  puts "note: scan_en is held at the scan flops' SE pins, not at the clock gates"
}
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks

if {[info exists ::env(PARTS)] && $::env(PARTS) eq "all"} {

# macros: fixed, inside the core, on the grid, R0 or MY, apart from each other
puts "== macros"
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "FAIL macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "FAIL macro $name is [$inst getOrient]; banks are R0 or MY"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL macro [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "macros [llength $macros]"
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
}

# supplies: every power and ground pin on a supply net of its kind, and each net a connected grid
puts "== supply"
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {[incr open] <= 20} { puts "FAIL supply [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    } elseif {[$net getSigType] ne $kind} {
      if {[incr open] <= 20} { puts "FAIL supply [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net" }
    }
  }
}
if {$open} { puts "FAIL supply $open pins unconnected or on the wrong net" }
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    puts "FAIL supply net $net is missing"
  } elseif {[catch {check_power_grid -net $net} message]} {
    puts "FAIL supply grid $net: $message"
  }
}
}
puts "== end"
