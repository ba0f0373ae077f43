# the routed database's repair round keeps this share (percent) of each slew and capacitance
# limit in hand, since its new wires are estimated until they are routed and extracted
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
# setup margin with the coupling terms at SS: the crosstalk floor of 10 ps, and 15 ps for the
# sign-off extraction, which reads the upper tiles' scan outputs up to 13 ps slower than the flow's
export ECO_COUPLED_SETUP_MARGIN = 25
# hold margin with the coupling terms, where neighbours hasten an early edge past the tables' margin;
# the sign-off extraction reads the SRAM read data into the port registers up to 9.4 ps faster at FF
# with coupling than the flow's
export ECO_COUPLED_HOLD_MARGIN = 12
# rounds with the coupling terms at each corner, each on the extraction of the one before
export ECO_COUPLED_ROUNDS = 4
# hold buffers of the clock-tree stage are removed on paths under this setup slack (ps, SS, on
# the tables) where the path keeps the hold margin plus this much without them
export ECO_NEEDLESS_HOLD_SETUP = 60
export ECO_NEEDLESS_HOLD_MARGIN = 10
