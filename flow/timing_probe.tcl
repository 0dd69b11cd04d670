# setup or hold of a routed database against a given SDC at one corner, on extracted
# parasitics, with the failing endpoints grouped by unit: ODB, SDC, LIBS, CORNER (slow or fast),
# RCX_RULES and REPORT come from the environment, and NEAR (ps, default 0) the slack under which an
# endpoint is counted. One corner a session, as the sign-off times it.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(REPORT).spef
write_spef $spef
read_spef $spef
file delete $spef

set check [expr {$::env(CORNER) eq "fast" ? "min" : "max"}]

# the unit of an endpoint: the engines' submodules by engine, the banks by kind, the rest by
# their first level; a port is its own interface
proc unit {pin} {
  set name [get_full_name $pin]
  if {[regexp {^g_engine\[(\d+)\]\.u_engine\.u_([a-z_]+)} $name -> index sub]} { return "engine$index.$sub" }
  if {[regexp {^g_engine\[(\d+)\]\.u_engine\.} $name -> index]} { return "engine$index.top" }
  if {[regexp {^g_([a-z]+)\[\d+\]\.u_bank} $name -> kind]} { return "${kind}_bank" }
  if {[regexp {^(u_[a-z_]+)\.(u_[a-z_]+)} $name -> first second] && $first eq "u_control"} { return "control.[string range $second 2 end]" }
  if {[regexp {^u_([a-z_]+)} $name -> first]} { return $first }
  if {[regexp {^([a-z]+)_} $name -> prefix] && [llength [get_ports -quiet $name]]} { return "port:$prefix" }
  return top
}

set near [expr {[info exists ::env(NEAR)] && $::env(NEAR) ne "" ? $::env(NEAR) : 0}]
set paths [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max $near]
set units {}
foreach path $paths {
  set slack [get_property $path slack]
  set key [unit [get_property $path endpoint]]
  if {![dict exists $units $key]} { dict set units $key [list 0 1e9 0.0] }
  lassign [dict get $units $key] count worst total
  dict set units $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}

set out [open $::env(REPORT) w]
puts $out [format "%s at the %s corner, %s" [expr {$check eq "max" ? "setup" : "hold"}] $::env(CORNER) $::env(SDC)]
puts $out [format "worst slack %.1f ps, endpoints under %s ps: %d" [worst_slack -$check] $near [llength $paths]]
puts $out ""
puts $out [format "%-24s %9s %9s %10s" unit endpoints wns_ps tns_ps]
set total_count 0
set total_tns 0.0
foreach {key entry} [lsort -stride 2 -index {1 1} -real $units] {
  lassign $entry count worst total
  puts $out [format "%-24s %9d %9.1f %10.1f" $key $count $worst $total]
  incr total_count $count
  set total_tns [expr {$total_tns + $total}]
}
puts $out [format "%-24s %9d %9s %10.1f" total $total_count "" $total_tns]
puts $out ""
puts $out "worst endpoints"
foreach path [find_timing_paths -path_delay $check -group_path_count 60 -endpoint_path_count 1 -sort_by_slack] {
  puts $out [format "%9.1f  %-64s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
# the worst path of each unit, in full
set seen {}
set detail [open $::env(REPORT).paths w]
close $detail
foreach path $paths {
  set key [unit [get_property $path endpoint]]
  if {[dict exists $seen $key]} continue
  dict set seen $key 1
  set endpoint [get_full_name [get_property $path endpoint]]
  set target [expr {[llength [get_ports -quiet $endpoint]] ? [get_ports $endpoint] : [get_pins $endpoint]}]
  with_output_to_variable text {
    report_checks -path_delay $check -to $target -fields {slew cap fanout} -digits 1
  }
  set detail [open $::env(REPORT).paths a]
  puts $detail "### $key"
  puts $detail $text
  close $detail
}
puts "probe: [llength $paths] endpoints under $near ps"
