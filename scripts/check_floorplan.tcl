# floorplan and scan targets of the block, with openroad:
#   FLOORPLAN_DEF (after the scan swap and the grid) and PLACED_DEF, WFU_LEFS,
#   CORE_WIDTH, CORE_HEIGHT, FLOORPLAN_UTIL, MAX_ROUTING_LAYER, CORE_RATIO, MACRO_INSETS, CORRIDOR
#   and PIN_ORDER from the level's settings
set passed 0
set failed 0
proc verdict {name problems} {
  if {[llength $problems]} {
    incr ::failed
    puts "FAIL $name"
    foreach problem [lrange $problems 0 19] { puts "    $problem" }
    if {[llength $problems] > 20} { puts "    .. [expr {[llength $problems] - 20}] more" }
  } else {
    incr ::passed
    puts "pass $name"
  }
}

proc microns {value} { expr {double($value) / $::dbu} }
proc plain_name {name} { string map {\\ {}} $name }

foreach lef $::env(WFU_LEFS) { read_lef $lef }

# floorplan stage
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set site [[lindex [$block getRows] 0] getSite]

set problems {}
if {abs($core_width - $::env(CORE_WIDTH)) > [microns [$site getWidth]]} {
  lappend problems "core is [format %.3f $core_width] um wide, the settings say $::env(CORE_WIDTH)"
}
if {abs($core_height - $::env(CORE_HEIGHT)) > [microns [$site getHeight]]} {
  lappend problems "core is [format %.3f $core_height] um tall, the settings say $::env(CORE_HEIGHT)"
}
# a ratio is met within 0.02; a range lo-hi, as a derivative gives it, is met inside its ends
set ratio [expr {$core_width / $core_height}]
if {[regexp {^([0-9.]+)-([0-9.]+)$} $::env(CORE_RATIO) -> ratio_low ratio_high]} {
  if {$ratio < $ratio_low || $ratio > $ratio_high} {
    lappend problems "core aspect ratio is [format %.3f $ratio], outside $ratio_low to $ratio_high"
  }
} elseif {abs($ratio - $::env(CORE_RATIO)) > 0.02} {
  lappend problems "core aspect ratio is [format %.3f $ratio], not $::env(CORE_RATIO)"
}
if {[$core xMin] <= [$die xMin] || [$core yMin] <= [$die yMin] || [$core xMax] >= [$die xMax] || [$core yMax] >= [$die yMax]} {
  lappend problems "core does not lie inside the die with a margin"
}
verdict "outline [format %.2f $core_width] x [format %.2f $core_height] um" $problems

# utilization: cells after the scan swap and macros, taps aside, over the core
set cell_area 0.0
set macro_area 0.0
set unswapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^DFF[HL]QN} [$master getName]]} { lappend unswapped [plain_name [$inst getName]] }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set problems {}
if {abs($utilization - $::env(FLOORPLAN_UTIL)) > 1.5} {
  lappend problems "cells [format %.0f $cell_area] um2 and macros [format %.0f $macro_area] um2 fill [format %.1f $utilization]% of the core, the plan says $::env(FLOORPLAN_UTIL)% (1.5 points either way)"
}
verdict "utilization [format %.1f $utilization]% at the floorplan" $problems
verdict "scan swap ([llength $unswapped] flops with a scan twin left plain)" [lmap name $unswapped { set name "$name has a scan twin but is not swapped" }]

odb::dbChip_destroy [[ord::get_db] getChip]

# placed block
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# orientation: R0 or MY, never rotated
set problems {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} { lappend problems "[plain_name [$inst getName]] is [$inst getOrient]" }
}
if {[llength $macros] != 16} { lappend problems "[llength $macros] macros, the plan has 16" }
verdict "macro orientation" $problems

# keep-outs: a macro is flush with a core edge or 15 um from it, and 15 um from other macros
# unless the two stand back to back (or stacked); the level's insets set some banks (each) or the
# top of their stack a given distance below the north edge; no macro in the eco corridor, which
# carries a placement blockage, where the level keeps one
set channel 15.0
set bank_names {syndrome "syndrome banks" match "matching banks" boundary "boundary banks"}
set insets {}
foreach rule $::env(MACRO_INSETS) {
  if {![regexp {^(syndrome|match|boundary):(each|stack):([0-9.]+)$} $rule -> kind how inset]} {
    error "inset rule '$rule' is not KIND:each|stack:UM"
  }
  dict set insets $kind [list $how $inset]
}
set flush 0.06
# stacked banks keep two M4 tracks between them for the lowest pin of the upper one
set stack_gap 0.1
set problems {}
set stack_north {}
proc pin_side {inst} { expr {[$inst getOrient] eq "MY" ? "east" : "west"} }
foreach inst $macros {
  set name [plain_name [$inst getName]]
  set box [$inst getBBox]
  foreach {side gap} [list west [expr {[microns [$box xMin]] - $x0}] east [expr {$x1 - [microns [$box xMax]]}] \
                           south [expr {[microns [$box yMin]] - $y0}]] {
    if {$gap > $flush && $gap < $channel} { lappend problems "$name is [format %.2f $gap] um from the $side core edge" }
  }
  set north [expr {$y1 - [microns [$box yMax]]}]
  set kind [expr {[regexp {^g_(syndrome|match|boundary)} $name -> kind] ? $kind : ""}]
  if {[dict exists $insets $kind]} {
    lassign [dict get $insets $kind] how inset
    if {$how eq "each" && abs($north - $inset) > 0.3} {
      lappend problems "$name is [format %.2f $north] um below the north edge, the plan says [format %g $inset]"
    }
    if {$how eq "stack"} { dict lappend stack_north $kind $north }
  } elseif {$north > $flush && $north < $channel} {
    lappend problems "$name is [format %.2f $north] um from the north core edge"
  }
}
dict for {kind rule} $insets {
  lassign $rule how inset
  if {$how ne "stack"} continue
  if {![dict exists $stack_north $kind] || abs([tcl::mathfunc::min {*}[dict get $stack_north $kind]] - $inset) > 0.3} {
    lappend problems "the [dict get $bank_names $kind]' stack does not stand [format %g $inset] um below the north edge"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [lindex $macros $i]
  set a [$first getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [lindex $macros $j]
    set b [$second getBBox]
    set dx [microns [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
    set dy [microns [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
    set pair "[plain_name [$first getName]] and [plain_name [$second getName]]"
    if {$dx >= $channel || $dy >= $channel} continue
    if {$dx < 0 && $dy >= 0 && $dy <= $stack_gap} continue
    if {$dy < 0 && $dx >= 0 && $dx <= $flush} {
      set left [expr {[$a xMin] < [$b xMin] ? $first : $second}]
      set right [expr {$left eq $first ? $second : $first}]
      if {[pin_side $left] eq "west" && [pin_side $right] eq "east"} continue
      lappend problems "$pair abut but their pins face each other or the same way"
      continue
    }
    if {$dx < 0 && $dy < 0} {
      lappend problems "$pair overlap"
    } else {
      lappend problems "$pair are [format %.2f [expr {max($dx, $dy)}]] um apart"
    }
  }
}
if {[regexp {^south_east:([0-9.]+)$} $::env(CORRIDOR) -> corridor_height]} {
  set corridor_box [list [expr {($x0 + $x1) / 2}] $y0 $x1 [expr {$y0 + $corridor_height}]]
  set corridor_found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[microns [$box xMin]] <= [lindex $corridor_box 0] + 0.1 && [microns [$box xMax]] >= $x1 - 0.1 &&
        abs([microns [$box yMin]] - $y0) < 0.1 && ([$blockage isSoft] || [$blockage getMaxDensity] > 0)} {
      set corridor_found 1
    }
  }
  if {!$corridor_found} { lappend problems "no partial or soft placement blockage covers the eco corridor" }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[microns [$box xMax]] > [lindex $corridor_box 0] && [microns [$box yMin]] < [lindex $corridor_box 3]} {
      lappend problems "[plain_name [$inst getName]] lies in the eco corridor"
    }
  }
} elseif {$::env(CORRIDOR) ne "none"} {
  error "corridor rule '$::env(CORRIDOR)' is neither south_east:HEIGHT nor none"
}
verdict "keep-outs" $problems

# pin sides
proc port_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$box eq ""} { return unplaced }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
# the eco revision moves the correction stream to the east half of the south edge, in bit order
set revision [expr {[info exists ::env(WFU_REVISION)] ? $::env(WFU_REVISION) : "base"}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set pin_clearance [expr {round(4.0 * $dbu)}]
set problems {}
set correction_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set side [port_side $bterm]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  switch -regexp -- $name {
    {^ing_}                        { set want west }
    {^cor_}                        { set want [expr {$revision eq "eco" ? "south_east" : "east"}] }
    {^(ahb_|irq$|fab_clk$|fab_rst_n$)} { set want north_east }
    {^(scan_|core_rst_n$)}         { set want north }
    {^core_clk$}                   { set want north_middle }
    default                        { set want "" }
  }
  switch -- $want {
    north_east {
      if {$side ne "north" || ([$box xMin] + [$box xMax]) / 2 < $middle} { lappend problems "$name is on the $side edge, not the east half of the north edge" }
    }
    south_east {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$side ne "south" || $centre < $middle || [$box xMax] > [$die xMax] - $pin_clearance} {
        lappend problems "$name is not on the east half of the south edge, clear of the corner"
      }
      lappend correction_pins [list $name $centre]
    }
    north_middle {
      if {$side ne "north" || abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 2 * $dbu} { lappend problems "$name is not in the middle of the north edge" }
    }
    "" { lappend problems "$name has no edge in the plan" }
    default {
      if {$side ne $want} { lappend problems "$name is on the $side edge, not $want" }
    }
  }
}
if {$revision eq "eco"} {
  set order {}
  for {set bit 0} {$bit < 64} {incr bit} { lappend order "cor_data\[$bit\]" }
  lappend order cor_valid cor_ready
  set placed [lmap pin [lsort -integer -index 1 $correction_pins] { lindex $pin 0 }]
  if {$placed ne $order} {
    lappend problems "the correction pins are not in bit order west to east: [lrange $placed 0 5] ..."
  }
}
verdict "pin sides ($revision revision)" $problems

# pin order: where the level gives sequences (side, then ports and buses), the pins of each stand
# on that side in exactly that order, south to north on the west and east edges, west to east on
# the others, buses in bit order
proc sequence_ports {names} {
  set ports {}
  foreach name $names {
    if {[regexp {^(\w+)\[\*\]$} $name -> bus]} {
      set bits {}
      foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} { lappend bits $bit }
      }
      foreach bit [lsort -integer $bits] { lappend ports "$bus\[$bit\]" }
    } else {
      lappend ports $name
    }
  }
  return $ports
}
if {[string trim $::env(PIN_ORDER)] ne ""} {
  set problems {}
  foreach sequence [split $::env(PIN_ORDER) {;}] {
    set side [lindex $sequence 0]
    set expected [sequence_ports [lrange $sequence 1 end]]
    set placed {}
    foreach port $expected {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} { lappend problems "$port of the $side sequence is no port"; continue }
      if {[port_side $bterm] ne $side} { lappend problems "$port is on the [port_side $bterm] edge, not $side"; continue }
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      lappend placed [list $port [expr {$side in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]]
    }
    set index 0
    foreach pin [lsort -integer -index 1 $placed] {
      set due [lindex $expected $index]
      if {[lindex $pin 0] ne $due} {
        lappend problems "pin [expr {$index + 1}] of the $side sequence is [lindex $pin 0], not $due"
        break
      }
      incr index
    }
  }
  verdict "pin order ([llength [split $::env(PIN_ORDER) {;}]] sequences)" $problems
}

# strap clearance: where the level sets it, no signal pin lies within that distance (um) of a
# supply shape on its own layer that reaches the pin's edge
if {[info exists ::env(PIN_STRAP_CLEARANCE)] && $::env(PIN_STRAP_CLEARANCE) ne ""} {
  set problems {}
  set gap [expr {round($::env(PIN_STRAP_CLEARANCE) * $dbu)}]
  set reach [expr {round(3.0 * $dbu)}]
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape getTechLayer] eq "NULL"} continue
        dict lappend shapes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set side [port_side $bterm]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$box eq "" || ![dict exists $shapes [[$box getTechLayer] getName]]} continue
    foreach shape [dict get $shapes [[$box getTechLayer] getName]] {
      lassign $shape sx0 sy0 sx1 sy1
      switch $side {
        north { set near [expr {$sy1 >= [$die yMax] - $reach}]; set apart [expr {max($sx0 - [$box xMax], [$box xMin] - $sx1)}] }
        south { set near [expr {$sy0 <= [$die yMin] + $reach}]; set apart [expr {max($sx0 - [$box xMax], [$box xMin] - $sx1)}] }
        west  { set near [expr {$sx0 <= [$die xMin] + $reach}]; set apart [expr {max($sy0 - [$box yMax], [$box yMin] - $sy1)}] }
        east  { set near [expr {$sx1 >= [$die xMax] - $reach}]; set apart [expr {max($sy0 - [$box yMax], [$box yMin] - $sy1)}] }
        default { set near 0 }
      }
      if {$near && $apart < $gap} {
        lappend problems "[$bterm getName] lies [format %.3f [expr {double($apart) / $dbu}]] um from a supply strap on [[$box getTechLayer] getName], within $::env(PIN_STRAP_CLEARANCE) um"
        break
      }
    }
  }
  verdict "pins clear of the straps ($::env(PIN_STRAP_CLEARANCE) um)" $problems
}

# scan chains: 17 chains from scan_in[i] to scan_out[i], 0 to 15 on core_clk in equal parts and 16 on
# fab_clk, every scan flop on one chain, no chain ending on a synchronizer's first stage
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
proc source_flop {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} { return $inst }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
# the scan flop or scan_out port that a net reaches through buffers and inverters
proc chain_next {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} { lappend next [[$inst findITerm Y] getNet] }
      }
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} { return [list port $index] }
      }
    }
    set nets $next
  }
  return ""
}

set problems {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
set lengths {}
for {set index 0} {$index < 17} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend problems "scan_in\[$index\] is missing or open"; continue }
  set domain [expr {$index < 16 ? "core_clk" : "fab_clk"}]
  set step [chain_next [$bterm getNet]]
  set length 0
  set last ""
  while {[lindex $step 0] eq "flop"} {
    set inst [lindex $step 1]
    set name [$inst getName]
    if {[dict get $scan_flops $name]} { lappend problems "chain $index meets [plain_name $name] a second time"; break }
    dict set scan_flops $name 1
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ne $domain} { lappend problems "chain $index holds [plain_name $name] on '$clock'" }
    incr length
    set last $inst
    set step [chain_next [[$inst findITerm QN] getNet]]
  }
  if {[lindex $step 0] ne "port" || [lindex $step 1] != $index} {
    lappend problems "chain $index does not end at scan_out\[$index\] (after $length flops)"
  }
  if {$last ne ""} {
    set source [source_flop [[$last findITerm D] getNet]]
    if {$source ne "" && [clock_port [[$source findITerm CLK] getNet]] ne $domain} {
      lappend problems "chain $index ends on [plain_name [$last getName]], the first stage of a synchronizer"
    }
  }
  lappend lengths $length
}
dict for {name seen} $scan_flops {
  if {!$seen} { lappend problems "[plain_name $name] is on no chain" }
}
set core_lengths [lrange $lengths 0 15]
if {[llength $core_lengths] == 16 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 2} {
  lappend problems "chains 0 to 15 hold [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
}
verdict "scan chains ([join $lengths { }])" $problems

# routing layers: signals on M1 to M7, M8 and M9 for the supply alone, block supply pins on M9
set problems {}
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
if {$::env(MAX_ROUTING_LAYER) ne "M7"} { lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7" }
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {!$supply && [$layer getRoutingLevel] > $top_level} { lappend problems "pin [$bterm getName] is on [$layer getName]" }
      if {$supply && [$layer getName] ne "M9"} { lappend problems "supply pin [$bterm getName] is on [$layer getName]" }
    }
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && !$supply && [$layer getRoutingLevel] > $top_level} { lappend problems "special net [$net getName] has a wire on [$layer getName]" }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend problems "net [$net getName] is routed on [$layer getName]"; break }
    }
  }
}
verdict "routing layers" $problems

puts "floorplan check: $passed passed, $failed failed"
if {$failed} { exit 1 }
