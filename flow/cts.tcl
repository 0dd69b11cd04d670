source [file join [file dirname [info script]] clock_tree.tcl]
set block [ord::get_db_block]

# each SRAM clock joins the ungated register leaf that passes nearest its pin, one SRAM to a
# leaf. A leaf chosen among the bank's own registers lay up to 73 um away for the syndrome banks,
# whose address registers sit by the crossbar, and that wire took the leaf's slew to 130 ps at the
# typical corner. The leaves are balanced, so any ungated leaf gives the same arrival. A leaf
# behind an engine's clock gate would stop the SRAM with the engine.
proc gated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [clock_tree::driver $net]
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} { return 1 }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return 0 }
    set net $input
  }
  error "clock path above [$net getName] is deeper than 32 cells"
}
set leaves [clock_tree::nets core_clk]
set leaf_sinks {}
dict for {leaf kind} $leaves {
  if {$kind ne "leaf"} continue
  set net [$block findNet $leaf]
  if {[gated $net]} continue
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend points [list $x $y] }
  }
  dict set leaf_sinks $leaf $points
}
set taken {}
set report [open $::env(REPORTS_DIR)/sram_clock_leaves.txt w]
dict for {name old_net} $::sram_clock_nets {
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  dict for {leaf points} $leaf_sinks {
    if {[dict exists $taken $leaf]} continue
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "no free ungated register leaf for the clock of $name" }
  set sinks [llength [[$block findNet $best] getITerms]]
  $clock_pin connect [$block findNet $best]
  dict set taken $best $name
  puts $report [format "%-36s %-40s %4d pins %7.1f um" $name $best $sinks \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
close $report

# trunks at double spacing; the kit's width tables allow no double width (M4 takes 0.024 or
# 0.12 um), and the router wrote such wires back at the least width without the spacing
create_ndr -name clock_trunk -spacing *2
set trunks 0
foreach port {core_clk fab_clk} {
  dict for {net kind} [clock_tree::nets $port] {
    if {$kind eq "trunk"} {
      assign_ndr -ndr clock_trunk -net $net
      incr trunks
    }
  }
}
puts "clock trunks with the double rule: $trunks"

# port budgets count from the mean clock arrival at the registers, which exists only now, so
# the constraints are read again before timing repair
set ::clock_tree_built 1
source $::env(WFU_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
