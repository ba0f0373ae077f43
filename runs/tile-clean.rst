Tile rebuilt from a clean checkout
==================================

A fresh clone at revision 2ab3f2f, with an empty build folder and an empty
home, ran ``make tile-final tile-views`` and then ``make signoff-tile``.
Synthesis, floorplan, placement, the clock tree, routing, the ECO round and
the views were rebuilt from the committed files alone. The final DEF and the
slow Liberty view are byte-identical to those of the working build, and the
GDS differs only in the time stamps of its library and structure records
(compared record by record). The sign-off run of the rebuilt tile::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS grebe_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

``lock`` was not applicable because the clone had no locked limits beside
it. The sign-off run took 11 minutes 26 seconds on six cores. The top was not
rebuilt from the clean checkout.
