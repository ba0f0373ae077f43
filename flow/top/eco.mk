# the routed database's repair round keeps this share (percent) of each slew and capacitance
# limit in hand, since its new wires are estimated until they are routed and extracted
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
# setup margin with the coupling terms, for the repair that follows the round's own
export ECO_COUPLED_SETUP_MARGIN = 10
# hold margin with the coupling terms, where neighbours hasten an early edge past the tables' margin
export ECO_COUPLED_HOLD_MARGIN = 3
