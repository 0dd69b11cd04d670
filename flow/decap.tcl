# decaps, with single-site fillers for the odd gaps that no decap fits
filler_placement [concat $::env(WFU_DECAP_CELLS) $::env(WFU_GAP_CELLS)]
global_connect
check_placement
