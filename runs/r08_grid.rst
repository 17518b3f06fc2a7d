=======================================
r08 Grid designs at both levels, placed
=======================================

1 Tile
======

Each design below was laid out from the committed RTL to GDS or stopped at
global route, and its static drop was read by signoff run --only ir on the
routed tile. Sites are the places where the tile's supply pins are drawn
(run r07). The following table gives the designs in the order tried.

.. list-table::
   :header-rows: 1

   * - Design
     - Overflow
     - VDD
     - VSS
     - Setup SS (ps)
     - Hold FF (ps)
   * - r06: four pairs 10.8 um apart, whole pins
     - 0
     - 0.83%
     - 0.86%
     - +21.4
     - +8.5
   * - six centred pairs 6.912 um apart, the r06 density cap
     - 2
     - not routed
     - not routed
     -
     -
   * - six pairs, three density caps, sites at 0.6 um and every 2.7 um
     - 0
     - 0.60%
     - 0.50%
     - +23.7
     - +9.7
   * - six pairs, no caps, placement density 0.87, sites at 0.6 and 3.3 um
     - 0
     - 0.61%
     - 0.63%
     - +16.2
     - +10.2
   * - as above, with short pairs over the port band
     - 1 to 9
     - not routed
     - not routed
     -
     -
   * - as above without short pairs, sites at 3.3 um only in the band
     - 0
     - 0.65%
     - 0.70%
     - +16.2
     - +10.2

Six pairs take the tile from 0.86% to 0.6%, but no design reached 0.5%. The
worst points stay in the rows 2 to 4.3 um from the south edge, where the
input registers (u_input.beat_data) and their BUFx12 clock leaves draw 1.6
to 2.6 times the tile's mean power density. Short strap pairs over that band
halve its rail spans, but their stacks cost the horizontal tracks next to
the pins, and global route overflowed in all three placements tried. The
density caps of the earlier tiles were found to leave their areas empty:
no cell and no fill lay in the 6 x 6.5 um cap of r06 (39 um2), so the
caps were taken out and the placement density lowered from 0.90 to 0.87
instead, which routed without overflow.

The design kept is the last one, with sites at 3.3 um in the band and none
at the street edge, because the top could not route a pair at the street
edge (section 2). Its drop of 0.65% and 0.70% is the tile's best figure
that the top can carry, against 0.5%.

2 Top
=====

The top was taken to global route with each tile design, and to GDS with the
one that routed. The following table gives the designs in the order tried.

.. list-table::
   :header-rows: 1

   * - Design
     - Overflow
   * - r06 grid, tile with whole pins
     - 0
   * - pairs on every tile site (0.6 and 3.3 um in the band), M7 at half pitch over the control corner
     - 2
   * - as above, tile sites at 3.3 um only in the band
     - 3
   * - as above, final route with 200 rounds in place of 50
     - 2
   * - band pairs narrowed to 0.16 um, sites at 0.6 and 3.3 um
     - 5
   * - band pair narrowed, site at 3.3 um, M7 at half pitch over the corner
     - 5
   * - as above, M7 at the main pitch
     - 2
   * - as above, clock leaves of up to 24 registers
     - 2
   * - tile without a band site, clock leaves of up to 24 registers
     - 2
   * - narrowed band pair, site at 3.3 um, clock leaves of 24, 15% of tracks held back
     - 0
   * - as above, M7 at half pitch over the corner
     - 3

Every layout of the revised grid left one to five gcell edges one track
over, at the street's west mouth, at the north tiles' street edge or beside
the control corner. The street's supply stacks already take their tracks
out of the global router's capacity, so the top now holds back 15% of each
layer for the detailed router, against 20% in the tile. The design with M7
at half pitch over the control corner overflowed at the mouth, where the
96 sample pins enter on M4, in every placement, and was dropped.

The clock tree builder's default leaves held three or four registers each
(324 leaves, mostly BUFx12, for 974 registers), and where the control corner
meets the street they drew 2.7 mW of the 3.2 mW in 320 um2 (run r07). With
leaves of up to 24 registers within 30 um the top's mean clock insertion fell
from 361 to 309 ps at SS.

The routed top of the kept design has no router marker, +58.0 ps of setup at
SS, +9.5 ps of hold at FF and +58.0 ps on the LLR return.

3 Static drop
=============

The kept designs were read by signoff run --only ir, the tile on its own and
the top with each tile's power at its pin sites. The following table gives
the drops before and after.

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - r06
     - r08
     - Share
     - Worst point in r08
   * - tile
     - VDD
     - 0.83%
     - 0.65%
     - 0.5%
     - clkbuf_leaf_58 (14.364, 2.97)
   * - tile
     - VSS
     - 0.86%
     - 0.70%
     - 0.5%
     - clkbuf_leaf_58 (14.364, 2.70)
   * - top
     - VDD
     - 3.84%
     - 3.23%
     - 2.5%
     - clkbuf_leaf_94_core_clk (16.902, 67.50)
   * - top
     - VSS
     - 3.91%
     - 2.85%
     - 2.5%
     - clkbuf_leaf_69_core_clk (12.582, 67.77)

The tiles no longer set the top's drop: it lies where the control corner
meets the street, at the clock buffers (185 BUFx12, 97 BUFx4 and 48 BUFx8
there, 2.7 mW of the 3.2 mW in 320 um2) that delay the top's registers by
the tiles' insertion. The block drops about 3.9% on VDD and 3.6% on VSS
against 3% in these runs. Both levels stay in signoff/pending. The figures of the whole
sign-off that followed stand in runs/index.rst.
