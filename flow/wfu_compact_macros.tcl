# macro placement of the compact derivative: the banks by query, at the places of its plan
source [file join [file dirname [info script]] wfu_compact_plan.tcl]

set block [ord::get_db_block]
set found {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {g_(syndrome|match|boundary)\W*(\d+)} $name -> kind index]} {
    error "macro $name is not a syndrome, matching or boundary bank"
  }
  set master [lindex [plan::size $kind] 0]
  if {[[$inst getMaster] getName] ne $master} {
    error "$name is a [[$inst getMaster] getName], not a $master"
  }
  dict set found $kind $index $inst
}
foreach kind {syndrome match boundary} {
  set count [lindex [plan::size $kind] 3]
  if {![dict exists $found $kind] || [dict size [dict get $found $kind]] != $count} {
    error "expected $count $kind banks"
  }
}

set places [plan::layout]
foreach kind {syndrome match boundary} {
  dict for {index inst} [dict get $found $kind] {
    lassign [dict get $places $kind $index] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "%-32s %-16s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
  }
}
