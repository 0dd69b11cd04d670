source [file join [file dirname [info script]] clock_tree.tcl]
set block [ord::get_db_block]

# each SRAM clock gets a clock buffer of its own beside its pin, a twin of a register leaf's
# buffer, driven from that leaf buffer's input net, so that it stands level with the leaves.
# Hung directly on a leaf, the SRAM pins stretched the leaf wires of the syndrome banks by 39 to
# 60 um (no ungated leaf lies nearer them), and those leaves missed the clock slew at the typical
# corner by 20 ps. The twin chosen is the ungated leaf buffer whose input net passes nearest the
# pin; a leaf behind an engine's clock gate would stop the SRAM with the engine.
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
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}
# input nets of the ungated leaves' buffers: name -> {master {x y} ...}
set parents {}
dict for {leaf kind} [clock_tree::nets core_clk] {
  if {$kind ne "leaf"} continue
  set net [$block findNet $leaf]
  if {[gated $net]} continue
  set driver [clock_tree::driver $net]
  if {$driver eq ""} continue
  set leaf_buffer [$driver getInst]
  if {![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} continue
  set parent [input_net $leaf_buffer]
  if {$parent eq "" || [dict exists $parents [$parent getName]]} continue
  set points {}
  foreach iterm [$parent getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend points [list $x $y] }
  }
  dict set parents [$parent getName] [list [[$leaf_buffer getMaster] getName] $points]
}
if {![dict size $parents]} { error "no ungated register leaf with a buffer on core_clk" }
set report [open $::env(REPORTS_DIR)/sram_clock_leaves.txt w]
set units [$block getDbUnitsPerMicron]
set index 0
set groups {}
dict for {name old_net} $::sram_clock_nets {
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  if {!$found} { error "the clock pin of $name has no location" }
  set best ""
  dict for {parent entry} $parents {
    lassign $entry master points
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $parent
        set best_master $master
        set best_distance $distance
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $best_master] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { $iterm connect [$block findNet $best] }
    if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect $net }
  }
  $clock_pin connect $net
  # beside the pin, outside the macro on the pin's side; detailed placement legalizes it
  set sram_box [$sram getBBox]
  set core [$block getCoreArea]
  if {$pin_x - [$sram_box xMin] < [$sram_box xMax] - $pin_x} {
    set x [expr {max([$core xMin], [$sram_box xMin] - 2 * $units - [[$buffer getMaster] getWidth])}]
  } else {
    set x [expr {min([$core xMax] - [[$buffer getMaster] getWidth], [$sram_box xMax] + 2 * $units)}]
  }
  $buffer setLocation $x [expr {$pin_y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts $report [format "%-36s %-28s %-20s %7.1f um" $name $best $best_master \
    [expr {$best_distance / double($units)}]]
  dict lappend groups $best $buffer
  incr index
}

# the SRAM buffers that share a leaf buffer's input net hang on a buffer of their own there, a
# twin of that net's driver, driven from the level above and placed among them. Hung on the net
# itself, five SRAM buffers and 58 um of wire made that net and its register leaves late.
set root_index 0
dict for {parent buffers} $groups {
  set parent_driver [[clock_tree::driver [$block findNet $parent]] getInst]
  set above [input_net $parent_driver]
  if {$above eq ""} { error "the driver of $parent has no input net" }
  set root [odb::dbInst_create $block [$parent_driver getMaster] sram_clock_root_$root_index]
  set root_net [odb::dbNet_create $block sram_clock_root_net_$root_index]
  $root_net setSigType CLOCK
  foreach iterm [$root getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { $iterm connect $above }
    if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect $root_net }
  }
  set x 0
  set y 0
  foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $root_net }
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    incr x $buffer_x
    incr y $buffer_y
  }
  $root setLocation [expr {$x / [llength $buffers]}] [expr {$y / [llength $buffers]}]
  $root setPlacementStatus PLACED
  puts $report [format "sram_clock_root_%-3d %-20s from %-28s drives %d SRAM buffers" $root_index \
    [[$root getMaster] getName] [$above getName] [llength $buffers]]
  incr root_index
}
global_connect

# each SRAM clock buffer is sized so that its pin's arrival comes nearest the mean arrival at
# the registers: the SRAM clock pin takes 25 fF, about twice a register leaf's whole load, and
# a twin of the leaf's buffer put the syndrome banks 40 ps behind the registers
estimate_parasitics -placement
sta::find_timing_cmd 1
set sram_pins {}
dict for {name old_net} $::sram_clock_nets { lappend sram_pins "$name/clk" }
set register_arrivals {}
foreach pin [get_pins [all_registers -clock core_clk -clock_pins]] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e20} { lappend register_arrivals $arrival }
}
if {[llength $register_arrivals] < 1000} { error "only [llength $register_arrivals] register clock arrivals on core_clk" }
set target [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts $report [format "mean register clock arrival %.1f ps (placement parasitics, slow corner)" $target]
# the master among the tree's buffers that brings the given clock pins nearest the target,
# judged by the worst of them
proc size_to_target {name pins target} {
  set best ""
  foreach master $::env(WFU_CLOCK_BUFFERS) {
    replace_cell [get_cells $name] $master
    set worst 0
    foreach pin $pins {
      set worst [expr {max($worst, abs([get_property $pin arrival_max_rise] - $target))}]
    }
    if {$best eq "" || $worst < $best_worst} {
      set best $master
      set best_worst $worst
    }
  }
  replace_cell [get_cells $name] $best
  return $best
}
proc sram_pin {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { return [get_pins [[$iterm getInst] getName]/clk] }
  }
  error "[$buffer getName] drives no SRAM"
}
# the roots first, then each SRAM's own buffer, then the roots again
set root_pins {}
for {set i 0} {$i < $root_index} {incr i} {
  set pins {}
  foreach iterm [[[[$block findInst sram_clock_root_$i] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [sram_pin [$iterm getInst]] }
  }
  dict set root_pins sram_clock_root_$i $pins
}
dict for {name pins} $root_pins { size_to_target $name $pins $target }
for {set i 0} {$i < $index} {incr i} {
  size_to_target sram_clock_buffer_$i [list [sram_pin [$block findInst sram_clock_buffer_$i]]] $target
}
dict for {name pins} $root_pins {
  set master [size_to_target $name $pins $target]
  puts $report [format "%-22s %-20s" $name $master]
}
for {set i 0} {$i < $index} {incr i} {
  set buffer [$block findInst sram_clock_buffer_$i]
  puts $report [format "%-22s %-20s arrival %.1f ps" sram_clock_buffer_$i [[$buffer getMaster] getName] \
    [get_property [sram_pin $buffer] arrival_max_rise]]
}
close $report
puts "sram clocks: $index buffers of their own"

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
