# share of SLVT among the standard cells of the routed block, with openroad; taps, decaps and
# fillers aside. WFU_LEFS, DEF and MAX_SLVT_PCT come from the environment.
foreach lef $::env(WFU_LEFS) { read_lef $lef }
read_def $::env(DEF)

set counts {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    puts "FAIL [$master getName] has no threshold suffix"
    exit 1
  }
  dict incr counts $vt
  incr cells
}
if {$cells == 0} {
  puts "FAIL no standard cells in $::env(DEF)"
  exit 1
}
foreach vt {R L SL} {
  if {![dict exists $counts $vt]} { dict set counts $vt 0 }
  puts [format "%-3s %7d %5.1f%%" ${vt}VT [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $::env(MAX_SLVT_PCT)} {
  puts [format "FAIL SLVT share %.1f%% is over %s%%" $share $::env(MAX_SLVT_PCT)]
  exit 1
}
puts "pass SLVT share"
