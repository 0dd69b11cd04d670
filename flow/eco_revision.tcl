source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] plan.tcl]

# the port delays count from the tree's mean arrival, as in the base flow after the tree
set ::clock_tree_built 1
load_design $::env(WFU_ECO_START) 6_1_fill.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco_revision.txt w]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "net [$net getName] has no driver"
}

# every cell as it stands, and the clock network from each clock pin back to its port
proc snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc clock_network {} {
  set nets {}
  set pending {}
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend pending $net }
    }
  }
  set cells {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $nets [$net getName]]} continue
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver $name
        set inst [$iterm getInst]
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
            lappend pending [$input getNet]
          }
        }
      } else {
        lappend sinks $name
      }
    }
    foreach bterm [$net getBTerms] { set driver [$bterm getName] }
    set wire [$net getWire]
    set wiring [expr {$wire eq "NULL" ? "unrouted" : [list [$wire getLength] [$wire length]]}]
    dict set nets [$net getName] [list $driver [lsort $sinks] $wiring]
  }
  return [list $cells $nets]
}

# slow-corner Elmore estimate of a driver of resistance r_drive (kOhm) and intrinsic delay
# intrinsic (ps) into a wire of length (um) that ends in load (fF)
proc stage_delay {r_drive intrinsic length load} {
  set r $::env(WFU_ECO_WIRE_R)
  set c $::env(WFU_ECO_WIRE_C)
  expr {$intrinsic + $r_drive * ($c * $length + $load) + $r * $length * ($c * $length / 2.0 + $load)}
}

# decap and filler cells of one corridor row, as runs of touching cells {x_min x_max {inst ...}}
proc filler_runs {row_y x_min x_max} {
  set fillers {}
  foreach name $::corridor_fillers {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] x y
    if {$y != $row_y || $x < $x_min || $x >= $x_max} continue
    lappend fillers [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
  set runs {}
  foreach filler [lsort -integer -index 0 $fillers] {
    lassign $filler x0 x1 inst
    if {[llength $runs] && [lindex $runs end 1] == $x0} {
      lset runs end 1 $x1
      lset runs end 2 [concat [lindex $runs end 2] [list $inst]]
    } else {
      lappend runs [list $x0 $x1 [list $inst]]
    }
  }
  return $runs
}

# worst slacks of the port groups at both corners
proc port_timing {stage} {
  set lines {}
  foreach {group pattern} {correction_out {cor_valid cor_data[*]} correction_in cor_ready \
    ingest {ing_valid ing_data[*] ing_patch[*] ing_round[*] ing_last}} {
    set direction [expr {$group eq "correction_out" ? "-to" : "-from"}]
    set slacks {}
    foreach {check corner} {max slow min slow min fast} {
      set paths [find_timing_paths $direction [get_ports $pattern] -path_delay $check -corner $corner]
      if {![llength $paths]} { error "no $check path at $group" }
      lappend slacks [get_property [lindex $paths 0] slack]
    }
    lappend lines [format "%-8s %-16s %10.1f %10.1f %10.1f" $stage $group {*}$slacks]
  }
  lappend lines [format "%-8s %-16s %10.1f %10.1f %10.1f" $stage all [worst_slack -max -corner slow] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
  return $lines
}

set before_cells [snapshot]
lassign [clock_network] before_clock_cells before_clock_nets
extract 6_0_eco_base
set before_timing [port_timing base]
set before_ports {}
foreach port [get_ports {cor_*}] {
  dict set before_ports [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
}

# pins: the correction stream in bit order, west to east, from the die's midpoint to the
# south-east corner less the pin clearance
lassign [plan::die] die_x0 die_y0 die_x1 die_y1
lassign [plan::core] core_x0 core_y0 core_x1 core_y1
set ports {}
for {set bit 0} {$bit < 64} {incr bit} { lappend ports "cor_data\[$bit\]" }
lappend ports cor_valid cor_ready
set pin_west [expr {($die_x0 + $die_x1) / 2}]
set pin_east [expr {$die_x1 - $plan::pin_clearance}]
set pitch [expr {($pin_east - $pin_west) / ([llength $ports] - 1)}]

set old_pins {}
foreach port $ports {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  dict set old_pins $port [list [um [$box xCenter]] [um [$box yCenter]]]
}

# routes of the nets edited from here on are updated at the end of the session
global_route -start_incremental

# each pin keeps 0.2 um from the supply straps that reach the south edge on its layer, so that its
# wire can leave straight
set pin_layer [[[ord::get_db] getTech] findLayer $::env(WFU_ECO_PIN_LAYER)]
set track [$pin_layer getPitch]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne $pin_layer || [$shape yMin] > [dbu [expr {$core_y0 + 1.0}]]} continue
      lappend straps [list [$shape xMin] [$shape xMax]]
    }
  }
}
# a pin goes east off a strap, or west where that would pass the east end; the end stands one
# track inside the clearance, since the pin is snapped to the nearest track
set east_end [expr {[dbu $pin_east] - $track}]
set index 0
foreach port $ports {
  set x [expr {min([dbu [expr {$pin_west + $index * $pitch}]], $east_end)}]
  set step $track
  set moved 1
  while {$moved} {
    set moved 0
    foreach strap $straps {
      lassign $strap x0 x1
      if {$x > $x0 - [dbu 0.2] && $x < $x1 + [dbu 0.2]} {
        if {$x + $step > $east_end} { set step [expr {-$track}] }
        set x [expr {$x + $step}]
        set moved 1
      }
    }
  }
  place_pin -pin_name $port -layer $::env(WFU_ECO_PIN_LAYER) -location [list [um $x] $die_y0] -force_to_die_boundary
  incr index
}

# repeaters
# each output's port buffer stays where it is and drives the route down to the corridor and
# along it; a repeater goes where the estimate gains most, but never above the corridor's top
# row, so that no placed cell has to make way
lassign $::env(WFU_ECO_REPEATER) repeater_cell repeater_r repeater_intrinsic repeater_cap
set repeater_master [[ord::get_db] findMaster $repeater_cell]
set repeater_width [$repeater_master getWidth]
set corridor_top [expr {$core_y0 + $plan::corridor_height}]
set corridor_x0 [dbu [expr {($core_x0 + $core_x1) / 2}]]
set corridor_x1 [dbu $core_x1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set top_row_y [expr {[dbu $corridor_top] - $row_height}]
set port_load $::env(WFU_ECO_PORT_LOAD)

# the base filled every gap with decaps and fillers, so these are the free sites
set corridor_fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  if {$y < [dbu $core_y0] || $y > $top_row_y || $x < $corridor_x0} continue
  lappend corridor_fillers [$inst getName]
}
set corridor_rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y > $top_row_y || $y < [dbu $core_y0]} continue
  if {[[$row getBBox] xMax] <= $corridor_x0} continue
  dict set corridor_rows $y [list [$row getOrient] $x [[$row getSite] getWidth]]
}

puts $report "repeaters, slow-corner estimates in ps"
puts $report [format "%-13s %-22s %7s %7s %7s %7s  %s" port driver route_um place_um none one decision]
set removed_fillers 0
set opened {}
set repeaters {}
foreach port [lrange $ports 0 end-1] {
  set net [[$block findBTerm $port] getNet]
  set driver [output_driver $net]
  set driver_cell [[[$driver getInst] getMaster] getName]
  if {![dict exists $::env(WFU_ECO_DRIVERS) $driver_cell]} {
    error "no drive figures for $driver_cell, the port buffer of $port"
  }
  lassign [dict get $::env(WFU_ECO_DRIVERS) $driver_cell] driver_r driver_intrinsic
  set driver_box [[$driver getInst] getBBox]
  set driver_x [um [$driver_box xCenter]]
  set driver_y [um [$driver_box yCenter]]
  set pin_box [[$block findBTerm $port] getBBox]
  set pin_x [um [$pin_box xCenter]]
  set pin_y [um [$pin_box yCenter]]
  set length [expr {abs($driver_x - $pin_x) + $driver_y - $pin_y}]

  set r $::env(WFU_ECO_WIRE_R)
  set c $::env(WFU_ECO_WIRE_C)
  set best [expr {$length / 2.0 + ($repeater_r - $driver_r) / (2.0 * $r) + ($port_load - $repeater_cap) / (2.0 * $c)}]
  set drop [expr {$driver_y - [um $top_row_y] - [um $row_height] / 2.0}]
  set place [expr {min(max($best, $drop), $length)}]
  set none [stage_delay $driver_r $driver_intrinsic $length $port_load]
  set one [expr {[stage_delay $driver_r $driver_intrinsic $place $repeater_cap] \
    + [stage_delay $repeater_r $repeater_intrinsic [expr {$length - $place}] $port_load]}]
  if {$none - $one < $::env(WFU_ECO_MIN_GAIN)} {
    puts $report [format "%-13s %-22s %7.1f %7s %7.1f %7.1f  none" $port $driver_cell $length - $none $one]
    continue
  }

  # point at that distance along the route: down from the port buffer, then toward the pin
  if {$place <= $driver_y - $pin_y} {
    set target_x $driver_x
    set target_y [expr {$driver_y - $place}]
  } else {
    set target_y [um [expr {[dbu $core_y0] + $row_height / 2}]]
    set along [expr {$place - ($driver_y - $target_y)}]
    set target_x [expr {$driver_x + ($pin_x > $driver_x ? $along : -$along)}]
  }

  # the nearest run of fillers in a corridor row that holds the repeater
  set choice {}
  dict for {row_y row} $corridor_rows {
    set row_distance [expr {abs([um $row_y] + [um $row_height] / 2.0 - $target_y)}]
    foreach run [filler_runs $row_y $corridor_x0 $corridor_x1] {
      lassign $run x0 x1 fillers
      if {$x1 - $x0 < $repeater_width} continue
      set x [expr {min(max([dbu $target_x] - $repeater_width / 2, $x0), $x1 - $repeater_width)}]
      set cost [expr {$row_distance + abs([um $x] + [um $repeater_width] / 2.0 - $target_x)}]
      if {![llength $choice] || $cost < [lindex $choice 0]} {
        set choice [list $cost $row_y $row $x $x1 $fillers]
      }
    }
  }
  if {![llength $choice]} { error "no room in the corridor for the repeater of $port" }
  lassign $choice cost row_y row x x1 fillers
  lassign $row orient row_x0 site
  set x [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
  if {$x + $repeater_width > $x1} { set x [expr {$x - $site}] }

  # make room: the decaps and fillers under the repeater go, and the gap that it leaves is filled
  # again below
  foreach filler $fillers {
    lassign [$filler getLocation] filler_x
    set filler_x1 [expr {$filler_x + [[$filler getMaster] getWidth]}]
    if {$filler_x1 <= $x || $filler_x >= $x + $repeater_width} continue
    lappend opened [list $row_y $filler_x $filler_x1]
    odb::dbInst_destroy $filler
    incr removed_fillers
  }
  set name [string map {[ _ ] {}} $port]
  # the port buffer drives the repeater, which takes over the port's net
  set inst [odb::dbInst_create $block $repeater_master eco_repeater_$name]
  set wire [odb::dbNet_create $block eco_$name]
  $driver disconnect
  $driver connect $wire
  [$inst findITerm A] connect $wire
  [$inst findITerm Y] connect $net
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  lappend repeaters [$inst getName]
  puts $report [format "%-13s %-22s %7.1f %7.1f %7.1f %7.1f  %s at (%.2f, %.2f)" $port $driver_cell $length $place \
    $none $one [$inst getName] [um $x] [um $row_y]]
}
puts $report "repeaters added: [llength $repeaters]; decaps and fillers removed for them: $removed_fillers"
puts $report ""

# pins clear of the supply shapes on their layer
set supply_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne $pin_layer || [$shape yMin] > [dbu $core_y0]} continue
      lappend supply_shapes [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
foreach port $ports {
  set box [[$block findBTerm $port] getBBox]
  foreach shape $supply_shapes {
    lassign $shape net x0 y0 x1 y1
    if {$x1 <= [$box xMin] || $x0 >= [$box xMax] || $y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
    error "pin $port overlaps a $net shape on [$pin_layer getName]"
  }
}

# routing
# only the moved nets and the repeaters' nets lose or lack wires; the detailed router loads
# every other wire as it stands
set touched {}
foreach port $ports {
  set net [[$block findBTerm $port] getNet]
  dict set touched [$net getName] $net
}
foreach name $repeaters {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_revision_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

# the gaps beside the repeaters, and nothing else, are empty
filler_placement -prefix ECO_FILLER_ $::env(WFU_FILL_CELLS)
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
  if {![string match ECO_FILLER_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set inside 0
  foreach gap $opened {
    lassign $gap gap_y gap_x0 gap_x1
    if {$y == $gap_y && $x >= $gap_x0 && $x < $gap_x1} { set inside 1; break }
  }
  if {!$inside} { error "filler [$inst getName] at ([um $x], [um $y]) lies outside the gaps that the repeaters opened" }
}

# what changed
set after_cells [snapshot]
lassign [clock_network] after_clock_cells after_clock_nets
set changes {added {} removed {} resized {} moved {} fill_added {} fill_removed {}}
dict for {name cell} $after_cells {
  set fill [expr {[[[ord::get_db] findMaster [lindex $cell 0]] getType] eq "CORE_SPACER"}]
  if {![dict exists $before_cells $name]} {
    dict lappend changes [expr {$fill ? "fill_added" : "added"}] $name
    continue
  }
  set old [dict get $before_cells $name]
  if {[lindex $old 0] ne [lindex $cell 0]} { dict lappend changes resized $name }
  if {[lrange $old 1 end] ne [lrange $cell 1 end]} { dict lappend changes moved $name }
}
dict for {name cell} $before_cells {
  if {[dict exists $after_cells $name]} continue
  set fill [expr {[[[ord::get_db] findMaster [lindex $cell 0]] getType] eq "CORE_SPACER"}]
  dict lappend changes [expr {$fill ? "fill_removed" : "removed"}] $name
}

set base_placed 0
foreach {name cell} $before_cells {
  set type [[[ord::get_db] findMaster [lindex $cell 0]] getType]
  if {$type in {CORE CORE_TIELOW CORE_TIEHIGH}} { incr base_placed }
}
proc clocked {cells} {
  set count 0
  foreach {name cell} $cells {
    foreach mterm [[[ord::get_db] findMaster [lindex $cell 0]] getMTerms] {
      if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} { incr count; break }
    }
  }
  return $count
}
set flops_before [clocked $before_cells]
set flops_after [clocked $after_cells]

puts $report "cells"
puts $report [format "%-34s %8d" "base placed standard cells" $base_placed]
puts $report [format "%-34s %8d  %s" "cells moved, limit 1%" [llength [dict get $changes moved]] \
  [join [lmap name [dict get $changes moved] { list $name [dict get $before_cells $name] [dict get $after_cells $name] }]]]
foreach kind {added resized removed fill_added fill_removed} {
  puts $report [format "%-34s %8d  %s" "cells $kind" [llength [dict get $changes $kind]] \
    [expr {$kind in {fill_added fill_removed} ? "" : [join [lrange [dict get $changes $kind] 0 5]]}]]
}
puts $report [format "%-34s %8d -> %d" "clocked cells (flops, gates, SRAMs)" $flops_before $flops_after]
puts $report [format "%-34s %8d" "nets routed again" [dict size $touched]]
puts $report ""

# clock network, before and after
set clock_differences 0
foreach {what before after} [list cells $before_clock_cells $after_clock_cells nets $before_clock_nets $after_clock_nets] {
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : "absent"}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : "absent"}]
    if {$old eq $new} continue
    incr clock_differences
    puts $report "clock $what $name: $old -> $new"
  }
}
puts $report "clock network: [dict size $after_clock_cells] cells, [dict size $after_clock_nets] nets, $clock_differences differences"
puts $report ""

# pins, old and new
puts $report "pins"
puts $report [format "%-13s %18s %18s" port old new]
foreach port $ports {
  set box [[$block findBTerm $port] getBBox]
  puts $report [format "%-13s (%7.3f, %7.3f) (%7.3f, %7.3f)" $port {*}[dict get $old_pins $port] \
    [um [$box xCenter]] [um [$box yCenter]]]
}
puts $report ""

# timing on the extracted result
extract 6_1_eco
puts $report "timing in ps, ECO constraints; base: the base pins"
puts $report [format "%-8s %-16s %10s %10s %10s" stage ports setup_slow hold_slow hold_fast]
foreach line [concat $before_timing [port_timing eco]] { puts $report $line }
puts $report ""
puts $report "correction ports, worst slack in ps over both corners"
puts $report [format "%-13s %10s %10s %10s %10s" port setup_base setup_eco hold_base hold_eco]
foreach port $ports {
  lassign [dict get $before_ports $port] setup_base hold_base
  set pin [get_ports $port]
  puts $report [format "%-13s %10.1f %10.1f %10.1f %10.1f" $port $setup_base [get_property $pin slack_max] \
    $hold_base [get_property $pin slack_min]]
}
close $report

if {$clock_differences} { error "the clock network changed, see eco_revision.txt" }
if {$flops_after != $flops_before} { error "the flop count changed" }
if {[llength [dict get $changes moved]] || [llength [dict get $changes resized]] || [llength [dict get $changes removed]]} {
  error "cells other than fillers were moved, resized or removed, see eco_revision.txt"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
