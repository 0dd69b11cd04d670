# scan swap: every DFFHQN (DFFLQN) becomes the SDFH (SDFL) of its size and threshold, with the
# same name and nets. SE joins scan_en. SI takes the flop's own QN until the chains are stitched
# after the first global placement. Flops without a scan twin (asynchronous set or clear) stay plain.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} { lappend plain [list [$inst getName] $master_name] }
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    lappend plain [list [$inst getName] $master_name]
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  if {$status ne "NONE"} {
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "plain [llength $plain]"
foreach entry [lsort -index 0 $plain] { puts $report "plain [lindex $entry 0] [lindex $entry 1]" }
close $report
puts "scan swap: $swapped flops swapped, [llength $plain] left plain"
