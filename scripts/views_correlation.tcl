# Worst setup and hold slack of each port group, at one corner and in one mode, either of the
# routed block (SIDE block) or of its timing view in a parent netlist (SIDE view). The block side
# also writes the parent's netlist and constraints into RUN for the view side.
set run $::env(RUN)
set groups {
  ingest     {ing_valid ing_data[*] ing_patch[*] ing_round[*] ing_last}
  ing_ready  {ing_ready}
  correction {cor_valid cor_data[*] cor_ready}
  ahb        {ahb_*}
  irq        {irq}
  scan       {scan_in[*] scan_out[*] scan_en}
  reset      {core_rst_n fab_rst_n}
}

# setup checks that the view takes from its ideal-clock model (IDEAL_CHECKS, port:clock); each
# is judged on a row of its own and left out of its port group
set ideal_checks {}
foreach pair $::env(IDEAL_CHECKS) {
  lassign [split $pair :] port clock
  dict set ideal_checks $port $clock
}

proc path_slack {arguments} {
  set worst ""
  foreach path [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# The slack of a port's own vertex is that of its worst path. A search from the inputs with
# find_timing_paths does not end where an input reaches a clock gate, so a search through the
# port to each clock serves only where a spliced check must be left out.
proc worst_slack {ports side} {
  set worst ""
  foreach port [get_ports -quiet $ports] {
    set name [get_full_name $port]
    if {$name in $::constant_ports} { continue }
    # an input that reaches no register or output (an unread bit) has no path to judge
    if {[get_property $port direction] eq "input"} {
      if {![llength [get_fanout -from $port -endpoints_only -flat]]} { continue }
    } elseif {![llength [get_fanin -to $port -startpoints_only -flat]]} { continue }
    if {$side eq "max" && [dict exists $::ideal_checks $name]} {
      set slack ""
      foreach clock [get_clocks *] {
        if {[get_full_name $clock] eq [dict get $::ideal_checks $name]} { continue }
        set clock_slack [path_slack [list -through $port -to $clock]]
        if {$clock_slack ne "" && ($slack eq "" || $clock_slack < $slack)} { set slack $clock_slack }
      }
    } else {
      set slack [get_property $port slack_$side]
    }
    if {$slack eq "" || [string is alpha $slack] || abs($slack) > 1e20} { continue }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return none }
  return [format %.2f $worst]
}

proc spliced_slack {port clock} {
  if {$port in $::constant_ports} { return none }
  set slack [path_slack [list -through [get_ports $port] -to [get_clocks $clock]]]
  if {$slack eq "" || abs($slack) > 1e20} { return none }
  return [format %.2f $slack]
}

# INPUT_SLEW (ps), for a probe only: the same transition at every data input on both sides, to
# time the view between its table's index points
proc input_slew_probe {} {
  if {![info exists ::env(INPUT_SLEW)]} { return }
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk fab_clk}} { set_input_transition $::env(INPUT_SLEW) $port }
  }
}

set ::constant_ports {}
foreach lib $::env(LIBS) { read_liberty $lib }

if {$::env(SIDE) eq "block"} {
  read_verilog $::env(VIEWS)/wfu.v
  link_design wfu
  read_spef $::env(VIEWS)/wfu.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  # a load that the constraints set after the parasitics counts only once they are read again
  read_spef $::env(VIEWS)/wfu.spef
  write_sdc -no_timestamp $run/block.sdc
  input_slew_probe

  # With scan_en held at 1 the timer passes no edge through a clock gate whose SE is then
  # constant, and leaves the registers behind it untimed. Hold the flops' SE pins instead and
  # leave the gates' free, so that every gated register shifts on its clock.
  set constraints [read [open $::env(SDC)]]
  if {[regexp {set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?scan_en\}?\]} $constraints -> value]} {
    unset_case_analysis [get_ports scan_en]
    lappend ::constant_ports scan_en
    foreach pin [get_pins -hierarchical */SE] {
      if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set_case_analysis $value $pin
      }
    }
  }

  # arrivals at the reference registers exist only after a timing update
  find_timing_paths -path_delay min_max -group_path_count 1
  # arrivals are searched only on demand
  report_tns

  # parent netlist: the block's ports, each tied to the same pin of one instance
  set source [open $::env(VIEWS)/wfu.v]
  set netlist [open $run/parent.v w]
  set connections {}
  set header ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} break
    append header " $line"
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
      lappend declarations " $direction $range $name;"
      lappend connections ".$name\($name\)"
    }
  }
  close $source
  if {![regexp {module wfu\s*\(([^)]*)\)} $header -> port_list]} { error "no module wfu in $::env(VIEWS)/wfu.v" }
  puts $netlist "module parent ([string trim $port_list]);"
  puts $netlist [join $declarations "\n"]
  puts $netlist " wfu block ([join $connections {, }]);"
  puts $netlist "endmodule"
  close $netlist

  # Parent constraints: the block's own, with its global derates, which the view's check arcs
  # already hold and its delay arcs do not, and each port delay counted from the edge at the
  # parent's clock port. The parent's registers are clocked at the block's reference register,
  # so a maximum delay adds that register's late clock arrival and a minimum delay its early one.
  set source [open $run/block.sdc]
  set parent [open $run/parent.sdc w]
  set statement ""
  while {[gets $source line] >= 0} {
    append statement $line
    if {[string index $statement end] eq "\\"} {
      set statement [string range $statement 0 end-1]
      continue
    }
    if {[regexp {^(current_design|set_propagated_clock)} $statement]
        || [regexp {^set_timing_derate .*get_lib_cells} $statement]} {
      set statement ""
      continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
          $statement -> command delay head reference tail]} {
      set side [expr {[string match "* -max*" $head] ? "max" : "min"}]
      set vertex [lindex [[get_pins $reference] vertices] 0]
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path eq "NULL"} { error "no clock arrival at the reference register $reference" }
      set arrival [sta::time_sta_ui [$path arrival]]
      set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      set statement "$command [format %.4f $delay] $head$tail"
      set references([get_full_name [get_pins $reference]],$side) [format %.2f $arrival]
    }
    puts $parent $statement
    set statement ""
  }
  close $source
  close $parent
  if {![array size references]} { error "the constraints give no port delay against a reference register" }
  set notes [open $run/reference.txt w]
  foreach key [lsort [array names references]] { puts $notes "$key $references($key)" }
  close $notes
} else {
  read_liberty $::env(VIEW_LIB)
  read_verilog $run/parent.v
  link_design parent
  read_sdc $run/parent.sdc
  # The view's arcs count from its clock pin with the tree inside. With ideal clocks the timer
  # takes the tree again from the clock tree path groups, about 200 ps at the slow corner.
  set_propagated_clock [all_clocks]
  input_slew_probe
}

set out [open $run/$::env(SIDE).txt w]
foreach {group ports} $groups {
  if {![llength [get_ports -quiet $ports]]} { error "port group $group matches no port" }
  puts $out [format "%s %s %s" $group [worst_slack $ports max] [worst_slack $ports min]]
}
dict for {port clock} $ideal_checks {
  puts $out [format "ideal:%s %s none" $port [spliced_slack $port $clock]]
}
close $out

# the largest clock slew at a register's or macro's clock pin, for the bound of the spliced checks
if {$::env(SIDE) eq "block"} {
  set largest 0
  foreach pin [all_registers -clock_pins] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $largest} { set largest $slew }
    }
  }
  if {$largest == 0} { error "no clock slew at the registers" }
  set notes [open $run/clock_slew.txt w]
  puts $notes [format %.2f $largest]
  close $notes
}
