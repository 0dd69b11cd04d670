# static drop of each rail at the typical corner; ODB, SDC, TYPICAL_LIBS, PLATFORM_DIR and
# POWER_MW come from the environment
foreach lib $::env(TYPICAL_LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# cell powers come from the timer; power is linear in the global activity, so two samples
# give the activity at which the block draws the planned total
proc power_at {activity} {
  set_power_activity -global -activity $activity
  with_output_to_variable text { report_power }
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} { error "no total in report_power" }
  expr {$watts * 1e3}
}
set low [power_at 0.1]
set high [power_at 0.2]
set activity [expr {0.1 + ($::env(POWER_MW) - $low) * 0.1 / ($high - $low)}]
puts "power [format %.1f [power_at $activity]] mW at activity [format %.3f $activity]"

# the M9 straps are the block pins, so the whole top layer feeds each rail
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL
}
