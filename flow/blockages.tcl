source [file join [file dirname [info script]] plan.tcl]
lassign [plan::core] x0 y0 x1 y1
set places [plan::layout]

# eco corridor on the east half of the south edge
# a partial blockage keeps global placement sparse there, so that a later revision can add
# cells and move the correction pins without disturbing the rest
create_blockage -region [list [expr {($x0 + $x1) / 2}] $y0 $x1 [expr {$y0 + $plan::corridor_height}]] \
  -max_density $plan::corridor_density

# crossbar band under the middle bank pairs, and the read-data halves of their channels
# the read buses converge here and the M5 strap vias take M4 tracks, so global routing
# overflowed at full density, under the banks and where the read data leaves the pins;
# partial blockages spread the select trees and the read registers
# a speed grade may reach the band further down (WFU_BAND_HEIGHT, um) and start it under a bank
# further west (WFU_BAND_WEST_BANK)
set band_height $plan::band_height
if {[info exists ::env(WFU_BAND_HEIGHT)]} { set band_height $::env(WFU_BAND_HEIGHT) }
set band_west_bank 2
if {[info exists ::env(WFU_BAND_WEST_BANK)]} { set band_west_bank $::env(WFU_BAND_WEST_BANK) }
lassign [plan::size syndrome] master width height
set band_top [dict get $places bank_row_bottom]
set band_left [lindex [dict get $places syndrome $band_west_bank] 0]
set band_right [expr {[lindex [dict get $places syndrome 5] 0] + $width}]
create_blockage -region [list $band_left [expr {$band_top - $band_height}] $band_right $band_top] \
  -max_density $plan::band_density
foreach {west east} {2 3 4 5} {
  set channel_left [expr {[lindex [dict get $places syndrome $west] 0] + $width}]
  set channel_right [lindex [dict get $places syndrome $east] 0]
  create_blockage -region [list $channel_left $band_top $channel_right [expr {$band_top + $height / 2}]] \
    -max_density $plan::band_density
}

# channels that the boundary banks' pins face, and the strip above each pair
# the read and write buses of two banks leave each channel upward, and global routing overflowed
# there by one track on a dozen edges once the crossbar band had been spread; with the engines'
# cells packed above the east bank of a pair, their wires crossed over it and overflowed as well
# (speed grade, run r30)
lassign [plan::size boundary] master width height
foreach {west east} {0 1 2 3} {
  set pair_left [lindex [dict get $places boundary $west] 0]
  set channel_left [expr {$pair_left + $width}]
  set channel_right [lindex [dict get $places boundary $east] 0]
  set pair_right [expr {$channel_right + $width}]
  create_blockage -region [list $channel_left $y0 $channel_right [expr {$y0 + $height}]] \
    -max_density $plan::band_density
  create_blockage -region [list $pair_left [expr {$y0 + $height}] $pair_right [expr {$y0 + $height + 8.0}]] \
    -max_density $plan::band_density
}
