# no detailed routing while global routing leaves overflow, or setup or hold misses by more
# than the floors; the last incremental route writes the congestion report that counts, and
# writes none without overflow
set lines {}
set failed 0

set congestion $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set overflow 0
if {[file exists $congestion]} {
  set stream [open $congestion]
  set overflow [regexp -all -line {^violation type:} [read $stream]]
  close $stream
}
lappend lines "overflowing gcell edges $overflow"
if {$overflow} { set failed 1 }

foreach {check floor} [list max $::env(WFU_GRT_SETUP_FLOOR) min $::env(WFU_GRT_HOLD_FLOOR)] {
  foreach corner {slow fast} {
    set slack [worst_slack -$check -corner $corner]
    lappend lines [format "%s %s %.1f ps" $check $corner $slack]
    if {$slack < $floor} { set failed 1 }
  }
}

set report [open $::env(REPORTS_DIR)/grt_gate.txt w]
puts $report [join $lines \n]
close $report
if {$failed} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error "not ready for detailed routing: [join $lines {, }]"
}
