Own checks on the final layouts
===============================

The project's own checks (``checks/``) ran on the final layouts of both
levels, rebuilt in a fresh clone at revision 0670c76 with ``make tile-final
tile-views top-final``. The clone's final DEF of the top is byte-identical to
the one of the working build that the sign-off runs judged.

==========================  ======  ==============================================================
Check                       Result  Figures
==========================  ======  ==============================================================
check-floorplan (tile)      pass    57.4% starting utilization, 1:2.89, 4 chains, SLVT 14.9% placed
check-floorplan (top)       pass    52.1% starting utilization, 1.6:1, channels 4.34 um, 32 chains
                                    of 1,324 to 1,326 flops, SLVT 5.0% placed, 9.2% final
tile-bitslice, placed       pass    2,816 lane registers and 512 read-data pins in their bands
tile-bitslice, final        pass    the same on the routed tile
scan-shift (tile)           pass    4 chains of 1,110 and 1,111 flops
scan-shift (top)            pass    32 chains through the tiles, 1,324 to 1,326 flops each
fourstate                   pass    1,204 cycles, no control output unknown after reset
flat-timing                 pass    setup +25.7 ps at SS, hold +8.0 ps at FF, both levels flat
                                    with each tile's parasitics
==========================  ======  ==============================================================

The first top floorplan check in the clone failed, for two faults of the check
itself: it took the top's utilization from the placed cells (54.1%, after
repair) where the target is the starting figure, and it looked for the tile's
chains in a placed tile DEF that only the CI steps write. It now takes the
synthesized cells with scan flops and the macros (52.1%), and follows the
chains through the routed tile. ``make checks-selftest`` then showed every
check failing on its bad input again.

On the final top DEF the floorplan check first failed 858 scan flops whose
scan enable it could not trace to ``scan_en``. The enable reaches them through
24 repeaters, and the check stopped after 16; it now follows up to 256, and
the final layouts of both levels pass.
