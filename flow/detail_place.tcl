# the legalizer takes a partial blockage for a hard one and then fails on the taps under it,
# so the eco corridor and the crossbar band become soft once global placement has kept them sparse
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setMaxDensity 0
    $blockage setSoft
  }
}

# each engine's clock gate goes to the centre of the registers it clocks; global placement
# pulls the gates toward the clock port, far from their loads
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    incr count
  }
  if {$count} {
    $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
}
