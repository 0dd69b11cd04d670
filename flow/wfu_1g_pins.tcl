# the speed grade keeps the base revision's pin map. The floorplan runs the base's pin script
# (the core clock's place and the edges), so the first global placement and the scan stitch run
# as in the base; here, ahead of the pin placer, every other pin goes where the base's pin placer
# put it, as the base's placement step wrote it (WFU_BASE_PINS), and nothing is left to place
set stream [open $::env(WFU_BASE_PINS)]
set placed 0
foreach line [split [read $stream] \n] {
  if {![regexp {^place_pin -pin_name \S+ -layer M\d -location \{[0-9.]+ [0-9.]+\}} $line]} continue
  eval $line
  incr placed
}
close $stream
set free {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM COVER}} { lappend free [$bterm getName] }
}
if {[llength $free]} { error "the base pin map ($placed pins) leaves [llength $free] ports unplaced: [lrange $free 0 4]" }
puts "pins: $placed ports at the base revision's places"
