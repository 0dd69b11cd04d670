# eco on the routed database, margins in ps
export WFU_ECO_SETUP_MARGIN = 0
export WFU_ECO_HOLD_MARGIN  = 3
