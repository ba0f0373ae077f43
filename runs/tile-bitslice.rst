Tile bit-slice report
=====================

The report (``flow/common/bitslice_report.tcl``) lists every register of the
window lanes against the band of rows that its lane owns, and every read-data
pin against the same band. It was run on the placed tile (``make
tile-bitslice``) and on the routed, signed-off tile (``make
tile-bitslice-final``), which all eight instances share. Both pass::

  lane registers: 2816 in 16 lanes, 16 bands, 0 outside their band; read-data pins: 512, 0 outside their band
  PASS: every lane register lies in its band, and every read-data pin beside it

The registers are the read-word holding registers, the aligner outputs, the
interpolator, the accumulator and the apodizer registers of each lane, found
under ``g_lane[i].u_lane``. In that placement the tile meets setup by 31.2 ps
and hold by 10.3 ps at sign-off. The report was seen to fail on a copy of the
placed DEF with one register moved to y = 60 um, and on the first pin plan,
which spaced the pins five tracks apart and pushed 22 read-data pins out of
their bands.
