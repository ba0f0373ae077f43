# repair round on the routed layout: setup margin with the coupling terms
export COUPLED_SETUP_MARGIN = 25
# share (percent) of each slew and capacitance limit kept in hand where the round repairs them,
# since its new wires are estimated until they are routed and extracted
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
# threshold-voltage recovery after the round keeps this much setup with the coupling terms (ps, SS)
# through each cell it slows, and fails below the limit
export THRESHOLD_RECOVERY_FLOOR = 30
export THRESHOLD_RECOVERY_LIMIT = 15
