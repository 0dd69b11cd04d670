# the 1 GHz speed grade (level wfu_1g): the base's constraints with the core period at 1.000 ns.
# Every budget below is a share of its clock's period as in the base, so the ingest inputs keep
# 55% (550 ps outside), the correction outputs 40% and the reset and scan ports 45% and 40% of the
# shorter period; the fabric side is unchanged. There is no other difference.
# times in ps, capacitance in fF
source /opt/signoff/sdc.tcl

set core_period 1000.0
set fabric_period 2000.0

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 33.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]
set_clock_uncertainty -setup 60.0 [get_clocks fab_clk]
set_clock_uncertainty -hold 8.0 [get_clocks fab_clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# core_clk ports
set outside [at_mean_arrival core_clk]

# ingest
set ingest_inputs [get_ports {ing_valid ing_data[*] ing_patch[*] ing_round[*] ing_last}]
set_input_delay {*}$outside -max [expr {0.55 * $core_period}] $ingest_inputs
set_input_delay {*}$outside -min 0.0 $ingest_inputs
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports ing_ready]
set_output_delay {*}$outside -min 0.0 [get_ports ing_ready]

# correction
set_input_delay {*}$outside -max [expr {0.45 * $core_period}] [get_ports cor_ready]
set_input_delay {*}$outside -min 0.0 [get_ports cor_ready]
set correction_outputs [get_ports {cor_valid cor_data[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $correction_outputs
set_output_delay {*}$outside -min 0.0 $correction_outputs

# reset
set_input_delay {*}$outside -max [expr {0.45 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# scan chains 0 to 15, scan enable
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max [expr {0.45 * $core_period}] $core_scan_inputs
set_input_delay {*}$outside -min 0.0 $core_scan_inputs
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs

# fab_clk ports
set outside [at_mean_arrival fab_clk]

# ahb-lite slave, interrupt and fabric reset
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$outside -max [expr {0.50 * $fabric_period}] $fabric_inputs
set_input_delay {*}$outside -min 0.0 $fabric_inputs
set_output_delay {*}$outside -max [expr {0.50 * $fabric_period}] $fabric_outputs
set_output_delay {*}$outside -min 0.0 $fabric_outputs

# scan chain 16
set_input_delay {*}$outside -max [expr {0.45 * $fabric_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$outside -max [expr {0.40 * $fabric_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[16]}]

# clock domain crossings
# core_clk and fab_clk are asynchronous. Every crossing goes through a synchronizer or
# a handshake, so its setup path is bounded to one core period and its hold check is void.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] $core_period
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# fabric control into the core synchronizers, bounded as above
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] $core_period
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# fab_rst_n is timed on fab_clk with half the fabric period outside, and also enters the core
# reset synchronizer; that crossing is bounded from the pin, with the outside budget on top
set_max_delay -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_clocks core_clk] [expr {0.50 * $fabric_period + $core_period}]

# asynchronous reset
# core_rst_n changes at any time and enters only the two-flop core reset synchronizer, so it is
# bounded like a crossing instead of being timed against the board's clock
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# no hold relation with an asynchronous pin; the synchronizer takes the metastability
set_false_path -hold -from [get_ports core_rst_n]
