# the routed database's repair round keeps this share (percent) of each slew and capacitance
# limit in hand, since its new wires are estimated until they are routed and extracted
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
# setup margin with the coupling terms at SS: the crosstalk floor of 10 ps, and 15 ps for the
# sign-off extraction, which reads the upper tiles' scan outputs up to 13 ps slower than the flow's
export ECO_COUPLED_SETUP_MARGIN = 25
# hold margin with the coupling terms, where neighbours hasten an early edge past the tables' margin.
# A margin of 12 ps, for the sign-off extraction's faster SRAM read data at FF, took 3,490 hold
# buffers in two rounds on a layout that started at -24 ps and left SRAM 5 clocked after its
# port registers at FF.
export ECO_COUPLED_HOLD_MARGIN = 3
# rounds with the coupling terms at each corner, each on the extraction of the one before
export ECO_COUPLED_ROUNDS = 4
# hold buffers of the clock-tree stage are removed on paths under this setup slack (ps, SS, on
# the tables) where the path keeps the hold margin plus this much without them
export ECO_NEEDLESS_HOLD_SETUP = 60
export ECO_NEEDLESS_HOLD_MARGIN = 10
# clock pins over this slew (ps, SS, extracted) get a repeater after the rounds; sign-off's limit is
# 320 ps
export CLOCK_ECO_SLEW = 250
