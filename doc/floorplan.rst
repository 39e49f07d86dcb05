===================
Betony-PI floorplan
===================

Arrangement
===========

Data enters on the west edge and leaves on the east edge, and the floorplan follows it. The input registers
line the west edge, with no macro between them and the west pins. East of them a band at mid-height runs the
length of the core and carries the data pipeline from the west datapath to egress. In the first placement the
tag lookup, the accumulators and the guard finishing sit at the west end of the band, the guard trees in its
middle and the realignment shifter at its east end. The context and resume macros
stand in columns along the north and south edges of this band, with their pin edges on channels that open onto
it. The metadata buffers sit on the north edge under their pins, and the expansion buffer sits in the
south-east, by the east pins. The register port takes the south-west corner beside its pins.

.. image:: images/placed.png
   :width: 640
   :alt: placed layout of the base outline

The placed base outline of run 70 (``runs/README.rst``).

.. image:: images/placed_revised.png
   :width: 610
   :alt: placed layout of the revised outline

The placed revised outline of run 71 (``runs/README.rst``), drawn at the same scale: the macros stand where the base
has them, the die is 5% narrower at its east edge, and the east pins stand 17.334 um further west.

The floorplan script finds every macro by its master and its place in the hierarchy, and places them in
back-to-back pairs, R0 on the west and MY on the east, so that each pair shows pins on both outer edges and
none faces its partner.

.. list-table:: Macro groups
   :header-rows: 1
   :widths: 22 18 60

   * - Group
     - Macros
     - Place
   * - contexts
     - 8 x ``fakeram_256x128``
     - four pairs on the north edge, banks 0 and 1 in the west pair up to banks 6 and 7 in the east pair
   * - wide resume state
     - 8 x ``fakeram_256x64``
     - four pairs on the south edge, each under the context pair of the same banks
   * - narrow resume state
     - 8 x ``fakeram7_256x32``
     - two stacks of two pairs west of the columns, banks 0 to 3 north and 4 to 7 south
   * - metadata buffers
     - 2 x ``fakeram_256x64``
     - one pair on the north edge, a channel east of the contexts
   * - expansion buffer
     - 4 x ``fakeram7_64x256``
     - two pairs stacked in the south-east corner

Banks are address-matched by column. A tag's bank, ``tag[10:8]``, selects one context pair and the wide
resume pair under it. The narrow macros stand at the west end of the rows, those of banks 0 to 3 in the north
stack and those of banks 4 to 7 in the south stack. The tag lookup sits in the band between the rows, so no
bank pin is farther from it than the length of the rows (166 um) and the height of one row.

The band keeps its height from the west datapath to egress. The monitor's keep-out lies in it, with rows open
on both sides: 57 um of rows below it and 14 um above it, up to the contexts. The 512-bit data pipeline and
the CRC results cross the band on M2, M4 and M6, and cross the macros on M6 where they must.

Sizes and margins
=================

The macros cover 27,291.6 um2 (Betony-PI specification, Floorplan). The outline was sized from the netlist
until RTL freeze, following the outline rule of the specification: the cell and tap area with scan flops,
divided by the revised outline's 64%, plus the macros and the keep-out, gives the revised core, and the base die
is wider by the eastern 5% of its width at an aspect of 1.6:1. At freeze the sizing of run 13, on the frozen
netlist (144,656 synthesized cells), was written into the flow's settings as a fixed core of 341.712 x
213.570 um.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Base
     - Revised
   * - Die (um)
     - 346.032 x 217.890
     - 328.698 x 217.890
   * - Die area (um2)
     - 75,397
     - 71,620
   * - Aspect
     - 1.59
     - 1.51
   * - Core margin (um)
     - 2.16
     - 2.16
   * - Cell and tap area with scan flops (um2)
     - 26,534
     - 26,534 less the taps of the cut
   * - Core less macros and keep-out (um2)
     - 45,544
     - 41,842
   * - Utilization, scan-swapped netlist
     - 58.3% (measured)
     - 63.4% (computed from the base)

The revised outline lands at 63.4% rather than 64% because the sizing estimates the tap count before the taps
exist. The base figures are those that ``make check-floorplan`` measured on run 13; the revised figure is the
base's cell and tap area over the revised core, since no revised layout had been built at freeze.

The keep-out is 12 x 12 um with its centre at a third of the base die's width and at mid-height, which is
(115.34, 108.95) um. Its box, (109.34, 102.95) to (121.34, 114.95) um, is fixed from the base outline and used
unchanged in the revised one.

.. list-table:: Margins and channels
   :header-rows: 1
   :widths: 40 14 46

   * - Margin
     - Size (um)
     - Reason
   * - macro halo
     - 1.08
     - four rows, so that tap and endcap cells fit along every macro edge
   * - channel between facing pin edges
     - 10.8
     - 267 pins of a context edge, or 139 and 75 of the resume edges, turn into the channel and leave it
       towards the band, over the macros on M5 and M7
   * - bank columns
     - 33.44 at a pitch of 44.24
     - a context pair over a wide resume pair, four columns spanning 166.2 um
   * - band between the rows
     - 83.2
     - the core height less a context macro, a wide resume macro and the halos
   * - channel west of the expansion buffer
     - 16.2
     - bank 7's east pin edge faces the expansion buffer's west edge of 1,046 pins; at 10.8 um detailed routing
       left 156 violations there (run 8)
   * - rows under and between the expansion pairs
     - 16.2 and 10.8
     - horizontal wires reach the expansion pin edges from below and between the pairs (run 9)
   * - expansion buffer to the revised core edge
     - 10.8
     - its east pins face egress rows in the revised outline too, and the base has 27.9 um
   * - macro east limit
     - 323.70
     - the revised die width less 5 um

.. list-table:: Pin windows
   :header-rows: 1
   :widths: 16 30 22 32

   * - Edge
     - Ports
     - Window (um)
     - Layers
   * - west
     - ``in_`` (530)
     - y 6.2 to 208.2
     - M4 and M6 in turn
   * - east
     - ``out_`` (531)
     - y 6.2 to 208.2
     - M4 and M6 in turn
   * - north
     - ``cmd_`` (130)
     - x 6.2 to 35.5
     - M5 and M7 in turn
   * - north
     - ``sts_``, ``mdi_``, ``mdo_`` (204)
     - x 237.1 to 288.1
     - M5 and M7 in turn
   * - south
     - register port, clocks, resets, scan (140)
     - x 6.2 to 35.5
     - M5 and M7 in turn

On the west and east edges the data bits run from bit 511 at the bottom to bit 0 at the top, and the
handshake, end and tag pins sit at the middle, between bits 256 and 255. They fan out along the whole edge and
into the band at mid-height, and from the bottom end of the edge ``out_ready`` reached the top clock gates of
the egress output register 27 ps late at sign-off (run 48). The west and east pins use 94% of their edges, and the
east pins keep their spacing in the revised outline.
The south window lies west of the narrow resume stack, so its wires reach the register port without crossing
a macro. No north or south pin lies east of 288.1 um, well clear of the eastern 5%, which begins at
323.45 um.

The arrangement needs the macro-free strip on the west. The floorplan script stops with an error when the
outline is too narrow to keep 20 um of it, which is the case near the specification's planning outline of
about 80,000 cells. A netlist of that size needs another arrangement.

Region table
============

``scripts/region_table.tcl`` divides the core into the regions below and prints, for each, the free area (core
less macros and keep-out), the area of the standard and tap cells whose centre lies in it, and the utilization.
It runs on the database after global placement, which holds the scan-swapped netlist before the clock tree
and repair. Timing-driven global placement already sizes and buffers some cells, so the table's total reads
about three points above the specification's utilization of the same netlist. A cell belongs to the first
region in the order of the table that holds its centre.

.. code-block:: text

   REGION_DEF=build/betony_pi/global_place.def openroad -no_init -no_splash -exit scripts/region_table.tcl

.. list-table:: Regions of the first placement, base outline
   :header-rows: 1
   :widths: 22 34 12 12 10 10

   * - Region
     - Box (um)
     - Free (um2)
     - Cells (um2)
     - Cells
     - Utilization
   * - keep-out band
     - x 87 to 139, the band
     - 4,198
     - 2,648
     - 16,945
     - 63.1%
   * - south window
     - x 2 to 67, y 2 to 87
     - 4,139
     - 2,520
     - 14,169
     - 60.9%
   * - command corner
     - x 2 to 67, y 125 to 212
     - 4,269
     - 2,556
     - 16,610
     - 59.9%
   * - west datapath
     - x 2 to 67, y 87 to 125
     - 2,470
     - 1,572
     - 10,431
     - 63.6%
   * - north bank row
     - x 67 to 233, y 127 to 212
     - 2,771
     - 1,458
     - 9,703
     - 52.6%
   * - south bank row
     - x 67 to 233, y 2 to 44
     - 1,344
     - 724
     - 5,178
     - 53.9%
   * - centre band
     - x 67 to 233, y 44 to 127
     - 9,519
     - 5,999
     - 38,704
     - 63.0%
   * - north metadata band
     - x 233 to 338, y 148 to 212
     - 5,282
     - 3,294
     - 17,757
     - 62.4%
   * - egress
     - x 233 to 338, y 2 to 148
     - 9,132
     - 5,570
     - 34,366
     - 61.0%
   * - total
     -
     - 43,123
     - 26,340
     -
     - 61.1%

No region starts above 64% in the base outline. In the revised outline the same netlist reads 66.3% in total,
and the west datapath and the centre band are the fullest regions, at 69.8% and 69.5%. The free area is
counted on a half-micron grid, so the total differs from the exact figure by 0.1%.

Congestion
==========

The earlier arrangement put the resume macros in the two west corners and the contexts in two columns of two
pairs, 168 um tall, between the west datapath and the expansion buffer. That column crossed 80% of the core
height. Over a macro only M6 runs east-west, so the data pipeline and the wires of the six context macros
whose pins face away from the west crowded onto the column's pin edges and the strip under it. Making
placement routability-driven did not move the hot spot, which showed that the demand came from the macro
arrangement and not from cell density.

An intermediate trial with the narrow resume macros stacked on the wide ones left a band of 40 um with the
keep-out in it. Its overflow stayed at 3,454, and the router predicted 12,089 violations, with the worst crowding
around the keep-out. The arrangement above gives the band its height back, and every channel between bank
pins opens onto it.

.. list-table:: Same netlist, both arrangements, after the clock tree and hold repair
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Context column
     - Bank rows
   * - Placed worst setup slack (ps)
     - -241.7
     - -244.7
   * - Global route overflow before detailed routing
     - 3,498
     - 20
   * - Hot spot
     - 142% at (188.1, 87.8) um
     - none reported
   * - Die over capacity, predicted by the router
     - 19%
     - 8%
   * - Tracks over 115%
     - 3,169
     - 976
   * - Predicted violations of a first detailed route
     - 8,987
     - 6,679
   * - Detailed route
     - not run
     - 0 violations after 8 iterations, 1 min 52 s for the whole route stage on 8 threads
   * - Routed worst setup and hold slack, extracted (ps)
     - not run
     - -223.9 and -4.0

The revised outline, with the same macros at the same coordinates and 63.4% utilization, left an overflow of 33
before detailed routing. The router predicted 8,477 violations, with its tightest spot at 122% on the west
edge of the keep-out, and detailed routing ended with none. Its routed worst setup and hold slack were
-228.5 ps and -0.1 ps.

The worst placed path lies inside the ingress logic (``context_row`` to ``mdo_space``) in both arrangements,
so the macro move neither helped nor hurt setup. The hold miss of 4 ps at the fast corner remains to be
repaired. Timing through the SRAMs rests on their typical-only models and is an estimate.
