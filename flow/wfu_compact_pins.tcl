# pin constraints of the compact derivative at the floorplan: the base's sides. The core clock
# goes to the middle of the north edge; the fabric side and the scan ports to the north edge as in
# the base. Ingest and correction pins are placed in bit order ahead of the pin placer
# (wfu_compact_pin_order.tcl), after the first global placement and the scan stitch.
source [file join [file dirname [info script]] wfu_compact_plan.tcl]

lassign [plan::die] die_x0 die_y0 die_x1 die_y1
lassign [plan::core] x0 y0 x1 y1
set clearance $plan::pin_clearance

place_pin -pin_name core_clk -layer M5 -location [list [expr {($die_x0 + $die_x1) / 2}] $die_y1] -force_to_die_boundary

set middle [expr {($die_x0 + $die_x1) / 2}]
set_io_pin_constraint -region top:[expr {$middle + 10.0}]-[expr {$x1 - $clearance}] \
  -pin_names [get_ports {ahb_* fab_clk fab_rst_n irq}]
set_io_pin_constraint -region top:[expr {$x0 + $clearance}]-[expr {$middle - 10.0}] \
  -pin_names [get_ports {scan_en scan_in[*] scan_out[*] core_rst_n}]
