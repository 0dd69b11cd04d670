# gatesyn tools/synth.tcl OUT_DIR SDC TOP RTL_FILES..
# reads PLATFORM_DIR, SYNTH_THREADS and SYNTH_INCLUDES from the environment
lassign $argv out_dir sdc_file top
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# slow corner, LVT and RVT; SLVT stays for repair and clock buffers
set libs {}
foreach vt {RVT LVT} {
  lappend libs {*}[glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_*.lib.gz]
  lappend libs {*}[glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
  lappend libs {*}[glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
  lappend libs {*}[glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  lappend libs $lib_dir/$macro.lib
}
read_liberty {*}$libs

read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef -library $::env(PLATFORM_DIR)/lef/$macro.lef
}

# cells
# every flop must have a scan twin, so DFFHQx4 and DFFLQx4 (Q only) are barred and DFFHQN is used
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# registers
# keep every register of the RTL under its own name and polarity, so that the layout can be
# proved register by register and the scan swap finds each flop
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# hierarchy
# the large repeated blocks (engines, banks) are built as kept modules and optimised across
# their borders, then written flat with their paths in the cell names
set_keep_hierarchy -all -min_size 2000 -across

set includes {}
foreach folder [split [string trim $::env(SYNTH_INCLUDES)]] {
  if {$folder ne ""} { lappend includes -include $folder }
}
read_rtl -top $top {*}$includes {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

# cells, area and threshold share
set counts {}
set areas {}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  set vt other
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    set vt $suffix
  } elseif {[string match fakeram* $name]} {
    set vt macro
  }
  set sum [expr {[dict exists $areas $vt] ? [dict get $areas $vt] : 0.0}]
  dict incr counts $vt
  dict set areas $vt [expr {$sum + [get_property $cell area]}]
}
set cells 0
set area 0.0
dict for {vt count} $counts {
  incr cells $count
  set area [expr {$area + [dict get $areas $vt]}]
}
set summary [open $out_dir/summary.txt w]
puts $summary [format "%-8s %8s %7s %10s" group cells share area_um2]
foreach vt {L R SL macro other} {
  if {![dict exists $counts $vt]} continue
  puts $summary [format "%-8s %8d %6.1f%% %10.1f" $vt [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $cells}] [dict get $areas $vt]]
}
puts $summary [format "%-8s %8d %7s %10.1f" total $cells "" $area]
close $summary
