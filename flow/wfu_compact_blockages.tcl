# placement blockages of the compact derivative: the base's crossbar band and the read-data halves
# of the bank channels, and the channels of the south banks, at the base's density. No eco
# corridor is kept, since no eco revision is planned for the derivative (see the plan).
source [file join [file dirname [info script]] wfu_compact_plan.tcl]
lassign [plan::core] x0 y0 x1 y1
set places [plan::layout]

set band_height $plan::band_height
if {[info exists ::env(WFU_BAND_HEIGHT)]} { set band_height $::env(WFU_BAND_HEIGHT) }
lassign [plan::size syndrome] master width height
set band_top [dict get $places bank_row_bottom]
set band_left [lindex [dict get $places syndrome 2] 0]
set band_right [expr {[lindex [dict get $places syndrome 5] 0] + $width}]
create_blockage -region [list $band_left [expr {$band_top - $band_height}] $band_right $band_top] \
  -max_density $plan::band_density
foreach {west east} {2 3 4 5} {
  set channel_left [expr {[lindex [dict get $places syndrome $west] 0] + $width}]
  set channel_right [lindex [dict get $places syndrome $east] 0]
  create_blockage -region [list $channel_left $band_top $channel_right [expr {$band_top + $height / 2}]] \
    -max_density $plan::band_density
}

# channels that the south banks' pins face: the read and write buses of two banks leave each
# channel upward
foreach kind {boundary match} {
  lassign [plan::size $kind] master width height
  foreach {west east} {0 1 2 3} {
    set channel_left [expr {[lindex [dict get $places $kind $west] 0] + $width}]
    set channel_right [lindex [dict get $places $kind $east] 0]
    create_blockage -region [list $channel_left $y0 $channel_right [expr {$y0 + $height}]] \
      -max_density $plan::band_density
  }
}

