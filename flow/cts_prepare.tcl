# clock wire on M5
set_wire_rc -clock -layer M5

# the SRAM clock pins leave the tree here and join a register leaf after it; the tree builder
# would otherwise put all 16 banks on a macro tree of their own, clocked well ahead of the flops
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "sram clocks: [dict size $::sram_clock_nets] pins taken off the tree"
