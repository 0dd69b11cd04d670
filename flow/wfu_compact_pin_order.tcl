# ingest and correction pins of the compact derivative in bit order, south to north, on M4 tracks
# at an even pitch, between the south banks and the bank row, a pin clearance from the macros'
# corners: ingest on the west edge, correction on the east edge. A pin that would lie within 0.2 um of a supply shape on its layer at
# the edge moves north by whole tracks. The pin placer then places the north pins.
source [file join [file dirname [info script]] wfu_compact_plan.tcl]

# the stock flow sources this inside a procedure: what the procedures below share is global
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
proc dbu {value} { expr {round($value * $::dbu)} }
proc um {value} { expr {double($value) / $::dbu} }
lassign [plan::die] ::die_x0 die_y0 ::die_x1 die_y1
lassign [plan::core] x0 y0 x1 y1
set places [plan::layout]
set clearance $plan::pin_clearance

set ::layer [[[ord::get_db] getTech] findLayer M4]
set ::track [$::layer getPitch]
# M4 tracks of the grid, from the first row's origin
set ::track_origin [dbu $y0]
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $::layer} {
    set origins [$grid getGridY]
    if {[llength $origins]} { set ::track_origin [lindex $origins 0] }
  }
}

proc supply_shapes {layer side} {
  set found {}
  set die [[ord::get_db_block] getDieArea]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape getTechLayer] ne $layer} continue
        if {$side eq "west" && [$shape xMin] > [$die xMin] + [dbu 3.0]} continue
        if {$side eq "east" && [$shape xMax] < [$die xMax] - [dbu 3.0]} continue
        lappend found [list [$shape yMin] [$shape yMax]]
      }
    }
  }
  return $found
}

# $ports south to north on $side between $low and $high (um)
proc place_in_order {ports side low high} {
  global track track_origin layer die_x0 die_x1 dbu
  set count [llength $ports]
  set first [dbu $low]
  set last [dbu $high]
  set pitch [expr {(($last - $first) / ($count - 1)) / $track * $track}]
  if {$pitch < 2 * $track} { error "[llength $ports] pins need [expr {2 * $count}] tracks on the $side edge" }
  set y [expr {$track_origin + int(ceil(double($first - $track_origin) / $track)) * $track}]
  set straps [supply_shapes $layer $side]
  set x [expr {$side eq "west" ? $die_x0 : $die_x1}]
  set previous ""
  foreach port $ports {
    set moved 1
    while {$moved} {
      set moved 0
      foreach strap $straps {
        lassign $strap s0 s1
        if {$y > $s0 - [dbu 0.2] && $y < $s1 + [dbu 0.2]} { incr y $track; set moved 1 }
      }
    }
    if {$y > $last} { error "pin $port passes the end of its region on the $side edge" }
    place_pin -pin_name $port -layer M4 -location [list $x [um $y]] -force_to_die_boundary
    incr y $pitch
  }
  puts "pins: [llength $ports] on the $side edge from [format %.3f $low] um, pitch [format %.3f [um $pitch]] um"
}

set ingest {}
for {set bit 0} {$bit < 128} {incr bit} { lappend ingest "ing_data\[$bit\]" }
for {set bit 0} {$bit < 4} {incr bit} { lappend ingest "ing_patch\[$bit\]" }
for {set bit 0} {$bit < 8} {incr bit} { lappend ingest "ing_round\[$bit\]" }
lappend ingest ing_last ing_valid ing_ready
place_in_order $ingest west [expr {[dict get $places south_row_top] + $clearance}] [expr {[dict get $places bank_row_bottom] - $clearance}]

set correction {}
for {set bit 0} {$bit < 64} {incr bit} { lappend correction "cor_data\[$bit\]" }
lappend correction cor_valid cor_ready
place_in_order $correction east [expr {[dict get $places south_row_top] + $clearance}] \
  [expr {[dict get $places bank_row_bottom] - $clearance}]
