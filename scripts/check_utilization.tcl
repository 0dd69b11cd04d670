# utilization of the routed block as the outline defines it, with openroad: standard cells
# (taps, decaps and fillers aside) and macros over the core, which must be the outline of the
# flow's settings. WFU_LEFS, DEF, CORE_WIDTH, CORE_HEIGHT and MAX_UTIL come from the environment.
foreach lef $::env(WFU_LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

set failed 0
set core [$block getCoreArea]
set width [microns [$core dx]]
set height [microns [$core dy]]
set site [[lindex [$block getRows] 0] getSite]
if {abs($width - $::env(CORE_WIDTH)) > [microns [$site getWidth]] ||
    abs($height - $::env(CORE_HEIGHT)) > [microns [$site getHeight]]} {
  puts [format "FAIL core is %.3f x %.3f um, the outline is %s x %s um" $width $height $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]
  set failed 1
}

set cell_area 0.0
set macro_area 0.0
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { incr unplaced }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$unplaced} {
  puts "FAIL $unplaced instances are not placed"
  set failed 1
}
if {$cells == 0 || $macro_area == 0.0} {
  puts "FAIL no standard cells or no macros in $::env(DEF)"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "%d cells %.0f um2, macros %.0f um2, core %.2f x %.2f um: utilization %.1f%%" \
  $cells $cell_area $macro_area $width $height $utilization]
if {$utilization > $::env(MAX_UTIL)} {
  puts [format "FAIL utilization %.1f%% is over %s%%" $utilization $::env(MAX_UTIL)]
  set failed 1
}
if {$failed} { exit 1 }
puts "pass utilization"
