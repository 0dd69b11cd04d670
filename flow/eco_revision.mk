# eco revision: the correction stream on the south edge
# the figures are the plan's, from the kit's RC table and slow-corner Liberty: wire in kOhm/um
# and fF/um, drivers as resistance (kOhm) and intrinsic delay (ps), the repeater with its input (fF)
export WFU_ECO_PIN_LAYER = M5
export WFU_ECO_WIRE_R    = 0.020
export WFU_ECO_WIRE_C    = 0.18
export WFU_ECO_PORT_LOAD = 5.0
export WFU_ECO_REPEATER  = BUFx4f_ASAP7_75t_L 1.29 19.5 0.98
export WFU_ECO_DRIVERS   = BUFx2_ASAP7_75t_R {3.22 26.3} BUFx2_ASAP7_75t_L {2.56 20.5}
# a repeater that gains less than this (ps) on the estimate is left out
export WFU_ECO_MIN_GAIN  = 10
