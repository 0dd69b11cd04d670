# outline of the compact derivative, level wfu_compact: the base's plan (sizes, rules and
# procedures) with the matching banks moved from the north-east stack to the south edge, so that
# the bank row, the crossbar band and the engines fit a core of about 1.22:1 at 65% starting
# utilization. The layout's keys are the base's, plus south_row_top (the top of the banks on the
# south edge), which the pin script reads.
source [file join [file dirname [info script]] plan.tcl]

namespace eval plan {
  # the bank row stands flush with the north edge and the boundary banks with the west edge: with
  # the base's 8 um strip above the row and 15 um column beside the banks, the engines filled the
  # 22.5 um strip to the placement density and spilled into the bank channels and the north
  # strip, whose wires then overflowed global routing there (runs r18 to r20)
  variable north_inset 0.0
  variable boundary_west 0.0

  proc layout {} {
    variable north_inset
    variable channel
    variable boundary_west
    lassign [core] x0 y0 x1 y1
    set places {}

    # bank row: four mirrored pairs along the north, flush with the west core edge, pins facing
    # the channel of each pair, pairs back to back; the east strip beside it holds the commit unit
    lassign [size syndrome] master width height count
    set pair [expr {2 * $width + $channel}]
    set y [snap_down [expr {$y1 - $north_inset - $height}]]
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {$x0 + ($index / 2) * $pair + ($index % 2) * ($width + $channel)}]
      dict set places syndrome $index [list $x $y [expr {$index % 2 ? "R0" : "MY"}]]
    }
    set bank_row_right [expr {$x0 + ($count / 2) * $pair}]
    if {$x1 - $bank_row_right < $channel - 1e-6} {
      error "core is [format %.2f [expr {$x1 - $x0}]] um wide; the bank row and its east strip need [format %.2f [expr {$bank_row_right - $x0 + $channel}]]"
    }
    dict set places bank_row_bottom $y

    # boundary banks: two mirrored pairs on the south edge
    lassign [size boundary] master width height count
    set pair [expr {2 * $width + $channel}]
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {$x0 + $boundary_west + ($index / 2) * $pair + ($index % 2) * ($width + $channel)}]
      dict set places boundary $index [list $x $y0 [expr {$index % 2 ? "R0" : "MY"}]]
    }
    set boundary_right [expr {$x0 + $boundary_west + ($count / 2) * $pair}]
    set boundary_top [expr {$y0 + $height}]

    # matching banks: two mirrored pairs on the south edge, flush with the east edge, under the
    # commit unit and the correction pins; pins facing the channel of each pair, open upward
    lassign [size match] master width height count
    set pair [expr {2 * $width + $channel}]
    set match_left [expr {$x1 - ($count / 2) * $pair}]
    if {$match_left - $boundary_right < $channel - 1e-6} {
      error "the south edge is [format %.2f [expr {$x1 - $x0}]] um long; the boundary and matching banks need [format %.2f [expr {$boundary_right - $x0 + $channel + ($count / 2) * $pair}]]"
    }
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {$match_left + ($index / 2) * $pair + ($index % 2) * ($width + $channel)}]
      dict set places match $index [list $x $y0 [expr {$index % 2 ? "R0" : "MY"}]]
    }
    dict set places match_bottom $y0
    dict set places south_row_top [expr {max($boundary_top, $y0 + $height)}]
    dict set places match_left $match_left
    dict set places boundary_right $boundary_right
    return $places
  }
}
