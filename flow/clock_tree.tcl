# clock network traversal, shared by the tree hooks and reports
namespace eval clock_tree {
  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
  }

  # buffers, inverters and clock gates pass the clock on; anything else is a sink
  proc is_tree_cell {inst} {
    regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
  }

  # nets of a clock from its port down, each tagged trunk (loads are tree cells only) or leaf
  proc nets {port} {
    set block [ord::get_db_block]
    set start [[$block findBTerm $port] getNet]
    set found {}
    set queue [list $start]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $found [$net getName]]} continue
      set kind trunk
      set next {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
          # a clock gate's enable is data, not clock
          if {[[$iterm getMTerm] getName] in {ENA SE}} continue
          set out [output_net $inst]
          if {$out ne ""} { lappend next $out }
        } else {
          set kind leaf
        }
      }
      dict set found [$net getName] $kind
      lappend queue {*}$next
    }
    return $found
  }
}
