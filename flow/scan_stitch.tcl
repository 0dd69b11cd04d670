# scan stitch by location: chains 0 to 15 share the core_clk flops in equal parts, chain 16
# takes the fab_clk flops. A synchronizer's first stage is always followed by its second, so
# that no chain ends on it and the first stage feeds nothing but its own chain successor.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the port whose clock reaches this net, through buffers, inverters and clock gates
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the flop behind a data net, through buffers and inverters
proc scan_source_flop {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} { return $inst }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# the flop whose D this net reaches, through buffers and inverters
proc scan_next_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "D"} { return $inst }
        if {[regexp {^(BUF|INV|HB)} $master]} { lappend next [[$inst findITerm Y] getNet] }
      }
    }
    set nets $next
  }
  return ""
}

# scan flops by clock
set domain {}
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {core_clk fab_clk}} { error "scan flop [$inst getName] is clocked by '$root'" }
  dict set domain [$inst getName] $root
  lappend flops $inst
}

# synchronizer first stages and their second stages
set follower {}
# a first stage fed by a reset port is found by its synchronizer's name, because its source is no flop
foreach inst $flops {
  set source [scan_source_flop [[$inst findITerm D] getNet]]
  if {![regexp {_sync\.stage1\M} [$inst getName]]} {
    if {$source eq "" || ![dict exists $domain [$source getName]]} continue
    if {[dict get $domain [$source getName]] eq [dict get $domain [$inst getName]]} continue
  }
  set first [$inst getName]
  set second [scan_next_flop [[$inst findITerm QN] getNet]]
  if {$second eq ""} { error "synchronizer stage $first has no second stage" }
  dict set follower $first [$second getName]
}

# units in serpentine order over bands 5 um tall
set band [expr {5.0 * $dbu}]
set second_stages [dict values $follower]
set units {core_clk {} fab_clk {}}
foreach inst $flops {
  set name [$inst getName]
  if {$name in $second_stages} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [expr {int(([$box yMin] + [$box yMax]) / 2 / $band)}]
  set key [expr {$row % 2 ? -$x : $x}]
  set members [list $inst]
  if {[dict exists $follower $name]} { lappend members [$block findInst [dict get $follower $name]] }
  dict lappend units [dict get $domain $name] [list $row $key $members]
}

proc scan_order {units} {
  set ordered {}
  foreach unit [lsort -integer -index 0 [lsort -real -index 1 $units]] {
    lappend ordered [lindex $unit 2]
  }
  return $ordered
}

# balanced chains
set chains {}
set core_units [scan_order [dict get $units core_clk]]
set total 0
foreach unit $core_units { incr total [llength $unit] }
set chain 0
set filled 0
set current {}
foreach unit $core_units {
  lappend current {*}$unit
  incr filled [llength $unit]
  if {$chain < 15 && $filled >= round(double($total) * ($chain + 1) / 16)} {
    lappend chains $current
    set current {}
    incr chain
  }
}
lappend chains $current
set fabric {}
foreach unit [scan_order [dict get $units fab_clk]] { lappend fabric {*}$unit }
lappend chains $fabric

# wiring
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  if {![llength $chain]} { error "scan chain $index is empty" }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # the port leaves its tie cell and joins the last QN
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    set tie [scan_driver $old]
    if {$tie ne "" && [regexp {^TIE} [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
    }
    $scan_out disconnect
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
  }
  $scan_out connect $net

  puts $report [format "chain %2d %-8s %5d %s .. %s" $index [dict get $domain [[lindex $chain 0] getName]] \
    [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
puts "scan stitch: [llength $chains] chains, $total core_clk flops and [llength $fabric] fab_clk flops"
