# core clock insertion and skew on the routed block at one corner, with openroad: WFU_LEFS,
# LIBS (the corner's), DEF, SDC, RCX_RULES, CORNER, MAX_INSERTION_PS and MAX_SKEW_PS come
# from the environment. Sinks are every register and macro clock pin of core_clk.
foreach lef $::env(WFU_LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join [file dirname $::env(DEF)] clock_check_$::env(CORNER).spef]
write_spef $spef
read_spef $spef

# sinks: clock pins of registers and macros on core_clk, the tree's own gates aside
set sinks [get_pins -quiet [all_registers -clock core_clk -clock_pins]]
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_pins [$inst getName]/clk }
}
# arrivals are searched for only once timing is brought up to date
sta::find_timing_cmd 1
set missing {}
set arrivals {}
foreach pin [concat [lmap sink $sinks { get_full_name $sink }] $macro_pins] {
  if {[dict exists $arrivals $pin]} continue
  set object [get_pins -quiet $pin]
  if {[llength $object] != 1} {
    lappend missing "$pin is not in the netlist"
    continue
  }
  if {[string match ICG* [get_property [get_cells -of_objects $object] ref_name]]} continue
  # the latest rising arrival, in the SDC's unit (ps)
  set arrival [get_property $object arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival <= -1e20 || $arrival >= 1e20} {
    lappend missing "$pin has no clock arrival"
    continue
  }
  dict set arrivals $pin $arrival
}

set failed 0
set count [dict size $arrivals]
foreach pin $macro_pins {
  if {![dict exists $arrivals $pin]} { lappend missing "macro clock pin $pin is not reached by core_clk" }
}
if {$count < 1000} { lappend missing "only $count core_clk sinks found" }
foreach line [lrange $missing 0 19] { puts "FAIL $line" }
if {[llength $missing]} { set failed 1 }
if {$count == 0} {
  puts "FAIL no core_clk sink has an arrival"
  exit 1
}

set values [dict values $arrivals]
set latest [tcl::mathfunc::max {*}$values]
set earliest [tcl::mathfunc::min {*}$values]
set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
set skew [expr {$latest - $earliest}]
set macro_values [lmap pin $macro_pins { expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : "nan"} }]
puts [format "corner %s: %d sinks (%d macro), insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
  $::env(CORNER) $count [llength $macro_pins] $earliest $latest $mean $skew]
foreach pin $macro_pins value $macro_values { puts [format "macro %-40s %7.1f ps" $pin $value] }
set register_values {}
dict for {pin value} $arrivals {
  if {[lsearch -exact $macro_pins $pin] < 0} { lappend register_values $value }
}
puts [format "register clock pins %.1f to %.1f ps" [tcl::mathfunc::min {*}$register_values] [tcl::mathfunc::max {*}$register_values]]
puts [format "macro clock pins %.1f to %.1f ps" [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]]
if {$latest > $::env(MAX_INSERTION_PS)} {
  puts [format "FAIL insertion %.1f ps is over %s ps" $latest $::env(MAX_INSERTION_PS)]
  set failed 1
}
if {$skew > $::env(MAX_SKEW_PS)} {
  puts [format "FAIL skew %.1f ps is over %s ps" $skew $::env(MAX_SKEW_PS)]
  set failed 1
}
if {$failed} { exit 1 }
puts "pass clock tree at the $::env(CORNER) corner"
