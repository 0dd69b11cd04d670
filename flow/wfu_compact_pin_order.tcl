# ingest and correction pins of the compact derivative in the order of WFU_PIN_ORDER, south to
# north on M4 tracks at an even pitch, between the south banks and the bank row and a pin
# clearance from the macros' corners; then the north edge is closed to the pin placer within
# WFU_PIN_STRAP_CLEARANCE of every M5 supply strap that reaches it, so that no north pin lands on
# a strap
source [file join [file dirname [info script]] wfu_compact_plan.tcl]

# the stock flow sources this inside a procedure: what the procedures below share is global
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
proc dbu {value} { expr {round($value * $::dbu)} }
proc um {value} { expr {double($value) / $::dbu} }
lassign [plan::die] ::die_x0 die_y0 ::die_x1 ::die_y1
lassign [plan::core] x0 y0 x1 y1
set places [plan::layout]
set clearance $plan::pin_clearance
set ::strap_clearance [dbu $::env(WFU_PIN_STRAP_CLEARANCE)]

# supply shapes on a layer that reach within 3 um of a die edge, as intervals along that edge
proc supply_intervals {layer side} {
  set found {}
  set die [[ord::get_db_block] getDieArea]
  set reach [dbu 3.0]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape getTechLayer] ne $layer} continue
        switch $side {
          west  { if {[$shape xMin] <= [$die xMin] + $reach} { lappend found [list [$shape yMin] [$shape yMax]] } }
          east  { if {[$shape xMax] >= [$die xMax] - $reach} { lappend found [list [$shape yMin] [$shape yMax]] } }
          north { if {[$shape yMax] >= [$die yMax] - $reach} { lappend found [list [$shape xMin] [$shape xMax]] } }
        }
      }
    }
  }
  return $found
}

# the ports of a sequence such as {ing_data[*] ing_last}, buses in bit order
proc expand {names} {
  set ports {}
  foreach name $names {
    if {[regexp {^(\w+)\[\*\]$} $name -> bus]} {
      set bits {}
      foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} { lappend bits $bit }
      }
      if {![llength $bits]} { error "no port matches $name" }
      foreach bit [lsort -integer $bits] { lappend ports "$bus\[$bit\]" }
    } else {
      if {[[ord::get_db_block] findBTerm $name] eq "NULL"} { error "no port $name" }
      lappend ports $name
    }
  }
  return $ports
}

set ::layer [[[ord::get_db] getTech] findLayer M4]
set ::track [$::layer getPitch]
set ::track_origin [dbu $y0]
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $::layer} {
    set origins [$grid getGridY]
    if {[llength $origins]} { set ::track_origin [lindex $origins 0] }
  }
}

# $ports south to north on $side between $low and $high (um), off the supply shapes of M4
proc place_in_order {ports side low high} {
  global track track_origin layer die_x0 die_x1 strap_clearance
  set count [llength $ports]
  set first [dbu $low]
  set last [dbu $high]
  set pitch [expr {(($last - $first) / ($count - 1)) / $track * $track}]
  if {$pitch < 2 * $track} { error "$count pins need [expr {2 * $count}] tracks on the $side edge" }
  set y [expr {$track_origin + int(ceil(double($first - $track_origin) / $track)) * $track}]
  set straps [supply_intervals $layer $side]
  set x [expr {$side eq "west" ? $die_x0 : $die_x1}]
  foreach port $ports {
    set moved 1
    while {$moved} {
      set moved 0
      foreach strap $straps {
        lassign $strap s0 s1
        if {$y > $s0 - $strap_clearance && $y < $s1 + $strap_clearance} { incr y $track; set moved 1 }
      }
    }
    if {$y > $last} { error "pin $port passes the end of its region on the $side edge" }
    place_pin -pin_name $port -layer M4 -location [list $x [um $y]] -force_to_die_boundary
    incr y $pitch
  }
  puts "pins: $count on the $side edge from [format %.3f $low] um, pitch [format %.3f [um $pitch]] um, [llength $straps] supply shapes at the edge"
}

set low [expr {[dict get $places south_row_top] + $clearance}]
set high [expr {[dict get $places bank_row_bottom] - $clearance}]
foreach sequence [split $::env(WFU_PIN_ORDER) {;}] {
  set side [lindex $sequence 0]
  if {$side ni {west east}} { error "pin sequence '$sequence' names no west or east edge" }
  place_in_order [expand [lrange $sequence 1 end]] $side $low $high
}

# north edge: the pin placer keeps off the M5 straps
# the placer excludes pin centres, so each interval also takes half a pin's width
set north_layer [[[ord::get_db] getTech] findLayer M5]
set reach [expr {$::strap_clearance + ([$north_layer getWidth] + 1) / 2}]
set excluded 0
foreach strap [supply_intervals $north_layer north] {
  lassign $strap s0 s1
  append ::env(PLACE_PINS_ARGS) [format " -exclude top:%.3f-%.3f" [um [expr {$s0 - $reach}]] [um [expr {$s1 + $reach}]]]
  incr excluded
}
puts "pins: $excluded M5 supply shapes at the north edge kept clear"
