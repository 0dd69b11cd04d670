# picture of a DEF for the open viewer; WFU_LEFS, DEF, IMAGE and optionally RESOLUTION
# (um a pixel) and HIDE (layers) come from the environment
foreach lef $::env(WFU_LEFS) { read_lef $lef }
read_def $::env(DEF)

# the mesh on M8 and M9 would hide the cells, and by default the upper straps too
set hidden {M6 M7 M8 M9 V5 V6 V7 V8}
if {[info exists ::env(HIDE)]} { set hidden $::env(HIDE) }
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} { set resolution $::env(RESOLUTION) }
save_image -resolution $resolution {*}$options $::env(IMAGE)
