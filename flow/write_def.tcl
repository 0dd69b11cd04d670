# a stage's database as DEF (and netlist), for the open tools and the sign-off
read_db $::env(ODB)
write_def $::env(DEF)
if {[info exists ::env(NETLIST)]} {
  write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
}
