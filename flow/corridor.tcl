source [file join [file dirname [info script]] plan.tcl]

# eco corridor on the east half of the south edge
# a partial blockage keeps global placement sparse there, so that a later revision can add
# cells and move the correction pins without disturbing the rest
lassign [plan::core] x0 y0 x1 y1
create_blockage -region [list [expr {($x0 + $x1) / 2}] $y0 $x1 [expr {$y0 + $plan::corridor_height}]] \
  -max_density $plan::corridor_density
