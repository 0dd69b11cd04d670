source [file join [file dirname [info script]] plan.tcl]

lassign [plan::die] die_x0 die_y0 die_x1 die_y1
lassign [plan::core] x0 y0 x1 y1
set places [plan::layout]
set clearance $plan::pin_clearance

# core clock in the middle of the north edge
place_pin -pin_name core_clk -layer M5 -location [list [expr {($die_x0 + $die_x1) / 2}] $die_y1] -force_to_die_boundary

# ingest on the west edge, below the bank row
set west_top [expr {[dict get $places bank_row_bottom] - $clearance}]
set_io_pin_constraint -region left:[expr {$y0 + $clearance}]-$west_top \
  -pin_names [get_ports {ing_valid ing_ready ing_data[*] ing_patch[*] ing_round[*] ing_last}]

# correction on the east edge, below the matching banks
set east_top [expr {[dict get $places match_bottom] - $clearance}]
set_io_pin_constraint -region right:[expr {$y0 + $clearance}]-$east_top \
  -pin_names [get_ports {cor_valid cor_ready cor_data[*]}]

# fabric side on the east part of the north edge
set middle [expr {($die_x0 + $die_x1) / 2}]
set_io_pin_constraint -region top:[expr {$middle + 10.0}]-[expr {$x1 - $clearance}] \
  -pin_names [get_ports {ahb_* fab_clk fab_rst_n irq}]

# scan, core reset on the west part of the north edge
set_io_pin_constraint -region top:[expr {$x0 + $clearance}]-[expr {$middle - 10.0}] \
  -pin_names [get_ports {scan_en scan_in[*] scan_out[*] core_rst_n}]
