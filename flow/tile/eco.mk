# repair round on the routed layout: setup margin with the coupling terms
export COUPLED_SETUP_MARGIN = 25
# share (percent) of each slew and capacitance limit kept in hand where the round repairs them,
# since its new wires are estimated until they are routed and extracted
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
