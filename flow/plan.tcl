# outline of the floorplan, shared by the macro, pin and corridor steps
namespace eval plan {
  # syndrome banks and matching banks stand this far below the north core edge
  variable north_inset 8.0
  # between the banks of a mirrored pair, and between a macro and anything that is not its back
  variable channel 15.0
  # boundary banks leave the west column to the ingest registers
  variable boundary_west 15.0
  variable corridor_height 12.0
  variable corridor_density 40
  variable band_height 16.0
  variable band_density 45
  # pins stay this far from a macro's corner
  variable pin_clearance 4.0
  # macro pins sit on M4 tracks when the macro's y is a multiple of this
  variable y_step 0.048
  # stacked banks stand two M4 tracks apart: the lowest read pin of the upper bank lies 0.048 um
  # above its edge, and wide metal (the lower bank's obstruction) needs 0.072
  variable stack_gap 0.096

  variable sizes {
    syndrome {fakeram_256x128 16.72 84.0 8}
    match    {fakeram_256x64  16.72 42.0 4}
    boundary {fakeram7_256x32  8.36 42.0 4}
  }

  proc core {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$block getCoreArea]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
  }

  proc die {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$block getDieArea]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
  }

  proc size {kind} {
    variable sizes
    dict get $sizes $kind
  }

  proc snap_down {y} {
    variable y_step
    expr {floor($y / $y_step + 1e-6) * $y_step}
  }

  # lower-left corners and orientations, in microns, keyed by kind and index
  proc layout {} {
    variable north_inset
    variable channel
    variable boundary_west
    variable stack_gap
    lassign [core] x0 y0 x1 y1
    set places {}

    # bank row: four pairs, MY then R0, pins facing the channel, pairs back to back
    lassign [size syndrome] master width height count
    set pair [expr {2 * $width + $channel}]
    set y [snap_down [expr {$y1 - $north_inset - $height}]]
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {$x0 + ($index / 2) * $pair + ($index % 2) * ($width + $channel)}]
      dict set places syndrome $index [list $x $y [expr {$index % 2 ? "R0" : "MY"}]]
    }
    set bank_row_right [expr {$x0 + ($count / 2) * $pair}]
    set bank_row_bottom $y

    # matching banks: two pairs stacked at the east edge, channel open to the commit unit below
    lassign [size match] master width height count
    set pair [expr {2 * $width + $channel}]
    set x [expr {$x1 - $pair}]
    if {$x - $bank_row_right < $channel - 1e-6} {
      error "core is [format %.2f [expr {$x1 - $x0}]] um wide; the bank row and the matching banks need [format %.2f [expr {$bank_row_right - $x0 + $channel + $pair}]]"
    }
    set top [snap_down [expr {$y1 - $north_inset - $height}]]
    for {set index 0} {$index < $count} {incr index} {
      set y [expr {$top - ($index / 2) * ($height + $stack_gap)}]
      dict set places match $index [list [expr {$x + ($index % 2) * ($width + $channel)}] $y [expr {$index % 2 ? "R0" : "MY"}]]
    }
    set match_bottom [expr {$top - ($count / 2 - 1) * ($height + $stack_gap)}]

    # boundary banks: two pairs on the south edge, back to back
    lassign [size boundary] master width height count
    set pair [expr {2 * $width + $channel}]
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {$x0 + $boundary_west + ($index / 2) * $pair + ($index % 2) * ($width + $channel)}]
      dict set places boundary $index [list $x $y0 [expr {$index % 2 ? "R0" : "MY"}]]
    }

    dict set places bank_row_bottom $bank_row_bottom
    dict set places match_bottom $match_bottom
    return $places
  }
}
