# the routed database's repair round keeps this share (percent) of each slew and capacitance
# limit in hand, since its new wires are estimated until they are routed and extracted
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
# setup margin with the coupling terms at SS, 5 ps over the crosstalk floor for the rerouted nets
export ECO_COUPLED_SETUP_MARGIN = 15
# hold margin with the coupling terms, where neighbours hasten an early edge past the tables' margin
export ECO_COUPLED_HOLD_MARGIN = 3
# rounds with the coupling terms at each corner, each on the extraction of the one before
export ECO_COUPLED_ROUNDS = 3
