=====================================
r07 Where the static drop of r06 lies
=====================================

1 Method
========

The sign-off run r06 left, for each supply net and level, the current in
every resistor of the grid (ir/NET.current.csv) and the voltage at every
cell's supply pin (ir/NET.voltage.csv). checks/ir/grid_shapes.tcl lists the
supply shapes and via arrays of the run's layout, and
checks/ir/drop_breakdown.py rebuilds each resistor from them (the wire's
width, the via array's cut count) with the run's sheet and cut resistances.
The drop at a node is the least sum of IR over any path from a source,
which along the path that the current takes is the true drop. The commands
were as follows, with each run's layout/final.odb listed first.

.. code-block:: text

   ODB=RUN/layout/final.odb SHAPES=LEVEL.shapes openroad -exit -no_init checks/ir/grid_shapes.tcl
   python3 checks/ir/drop_breakdown.py --run RUN --shapes LEVEL.shapes --net VDD \
       --via-scale V1=3 --via-scale V5=2 [--tile 'u_tile\[8\]'] [--cells]

The solver does not say how it splits a long via array into resistors. A
V1 resistor at 3 times and a V5 resistor at 2 times the even split brought
the rebuilt drop at the 200 worst cell pins within 0.3% (tile) and 2.6 to
4.0% (top, median) of the run's own. The path shares below are from that
fit, and the worst pins agree within 0.1 mV (tile) and 2.2 mV (top).

2 Tile
======

The tile's worst points lie on the M2 rails, at the east end beyond the last
M5 strap pair and between pairs along the south edge. The following table
gives the path from the M5 strap to the worst pin of each net.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst pin
     - Drop (mV)
     - M2 rail
     - V2
     - V3
     - V4
     - M1 and V1
   * - VDD
     - clkbuf_leaf_0 (40.716, 2.97)
     - 5.82
     - 4.28 (73.5%)
     - 0.43
     - 0.65
     - 0.44
     - 0.03
   * - VSS
     - output777 (40.770, 2.70)
     - 6.03
     - 4.57 (75.8%)
     - 0.41
     - 0.61
     - 0.42
     - 0.03

Three quarters of the drop is the M2 rail (0.018 um, 46 ohm/um), 5.2 to
6.1 um from the strap. M1 carries little, since the solver's V1 between the
two rails is resistive. The M2 to M5 stack (V2 three cuts, V3 and V4 two)
adds 20 ohm and the rest. A rail span between pairs 10.8 um apart drops
about as much as the east end, so the binned map of the run shows 4 to
5 mV at the south edge and between the pairs at x = 13.9 and 24.7 um, not
only at the end. Centring the four pairs alone would leave about 4.9 mV
there. The rail drop falls with the square of the strap pitch and the stack
drop with the pitch, so the tile needs six pairs (6.9 um) to reach 3.5 mV.
A pair costs two M4 tracks at every rail that it crosses, which is where
the earlier tries at 7.2 um overflowed.

3 Top
=====

Each tile draws 15.4 mA a rail (15.37 to 15.46 mA over the twelve tiles).
The top's analysis draws a tile's whole current at one node on each of its
four M5 pin straps, the middle of the pin (y = 33.21 um in the tile), where
in the tile it leaves the straps through 121 stacks spread along them. The
current therefore runs along the 0.12 um pin (3.9 ohm/um) from the M6
landings to that node, and the landing next to it carries up to 2.9 mA
against a mean of 0.35 mA. The following table gives the path from a bump to
the worst pin of each net.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst point
     - Drop (mV)
     - M5 pin and V5 landing
     - M6 and V6
     - M7 and V7
     - M8, V8 and M9
   * - VDD
     - u_tile[8] pin, x = 200.1 um
     - 26.86 (rebuilt 24.81)
     - 23.54 (94.9%)
     - 0.16
     - 0.49
     - 0.62
   * - VSS
     - u_tile[2] pin, x = 85.86 um
     - 27.39 (rebuilt 25.45)
     - 23.68 (93.0%)
     - 0.66
     - 0.34
     - 0.76

The suspects of the upper grid are cleared. The M6 and M7 straps over the
tiles, the V6 arrays and M8 and M9 hold 1.6 to 2.0 mV together. The drop is
the pin strap and its landing, where the analysis concentrates the load.

The top's own cells drop at most about 8 mV, but for one spot where the
control corner meets the street's west end (x < 40 um, y = 64 to 72 um).
There 261 clock buffers (188 BUFx12) that delay the top's registers to the
tiles' clock latency draw 2.7 mW of the 3.2 mW in 320 um2. The following
table gives the path to the worst cell of each net.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst cell
     - Drop (mV)
     - M1 and M2 rails
     - V5 (one cut)
     - V2 to V4, V6
     - M7 to M9
   * - VDD
     - clkbuf_leaf_114 (17.172, 66.96)
     - 24.46 (rebuilt 24.74)
     - 14.18 (57.3%)
     - 7.38 (29.9%)
     - 1.57
     - 1.31
   * - VSS
     - clkbuf_leaf_73 (12.474, 67.77)
     - 22.72 (rebuilt 22.11)
     - 13.33 (60.3%)
     - 5.99 (27.1%)
     - 1.48
     - 1.09

The M2 to M7 stacks that feed the street and the corner every 10.8 um have
seven cuts on V2, V3, V4 and V6, but one on V5, which holds a third of the
drop. The rails between stacks hold the rest.

4 Trials on the routed r06 layout
=================================

Two ideas were tried with signoff run --only ir on copies of the r06 views,
before any layout was redone. The following table gives the results.

.. list-table::
   :header-rows: 1

   * - Trial
     - Level
     - VDD
     - VSS
     - Worst point
   * - r06 as signed off
     - top
     - 3.84%
     - 3.91%
     - tile pins
   * - tile pins drawn only where the M6 straps land (LEF copy)
     - top
     - 3.51%
     - 3.21%
     - control corner; tiles 0.79% and 0.49%
   * - r06 as signed off
     - tile
     - 0.83%
     - 0.86%
     - east end and south edge
   * - pins only at the eleven M6 sites, 5.4 um apart (DEF copy)
     - tile
     - 1.44%
     - 1.58%
     - south edge, 5.4 um from the first site

Drawing the pins where the top lands moves the tiles' load to the landings,
and the tiles' drop at the top falls from 3.8% to 0.8%. The tile, fed at
those sites alone, then drops along its M5 straps as well, most in the band
along the street edge where the top has no M6 strap and the port registers
draw most. A site at the street edge and sites every 2.7 um are therefore
needed with it.

5 Design that follows
=====================

- Tile: six strap pairs 6.912 um apart, centred on the core, and supply pins
  drawn at 24 sites of each strap, one at the street edge and the rest every
  2.7 um from 5.95 um, where the top's M6 pairs land.
- Top: one M6 pair at each site of the tile's pins (so one pair in each
  band, at the tile's street edge), and M7 straps at half the pitch over the
  control corner (x < 42 um).
- Not changed: M8, M9 and their bumps, which hold under 1 mV.

The single V5 cut of the street's stacks is left as it is: pdngen gives one
cut on the M5 landing, and the corner's denser straps halve its current.
