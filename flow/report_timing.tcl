# setup and hold after placement, ideal clocks, placement parasitics; WFU_RESULTS, SLOW_LIBS,
# FAST_LIBS, PLATFORM_DIR and REPORT_DIR come from the environment
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(WFU_RESULTS)/3_place.odb
read_sdc $::env(WFU_RESULTS)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set summary [open $::env(REPORT_DIR)/timing_summary.txt w]
puts $summary [format "%-6s %-6s %10s %12s %8s" check corner wns_ps tns_ps failing]
foreach {check corner} {max slow min slow min fast} {
  set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths { set total [expr {$total + [get_property $path slack]}] }
  puts $summary [format "%-6s %-6s %10.1f %12.1f %8d" [expr {$check eq "max" ? "setup" : "hold"}] $corner \
    [worst_slack -$check -corner $corner] $total [llength $paths]]
}
puts $summary ""
puts $summary "worst setup paths, slow corner"
puts $summary [format "%9s  %-60s %s" slack_ps startpoint endpoint]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  puts $summary [format "%9.1f  %-60s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# cells and threshold share, taps aside
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set vt other
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} { set vt $suffix }
  if {[$master isBlock]} { set vt macro }
  dict incr counts $vt
}
set cells 0
dict for {vt count} $counts { incr cells $count }
puts $summary ""
puts $summary [format "%-6s %8s %7s" group cells share]
foreach vt {L R SL macro other} {
  if {[dict exists $counts $vt]} {
    puts $summary [format "%-6s %8d %6.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
  }
}
puts $summary [format "%-6s %8d" total $cells]
close $summary

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_DIR)/timing_paths.txt
