# picture of a DEF for the open viewer; WFU_LEFS, DEF and IMAGE come from the environment
foreach lef $::env(WFU_LEFS) { read_lef $lef }
read_def $::env(DEF)

# the mesh on M8 and M9 would hide the cells
set options {}
foreach layer {M6 M7 M8 M9 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$options $::env(IMAGE)
