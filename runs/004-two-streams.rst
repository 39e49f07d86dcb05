Runs 7 to 9: two streams, a repair stage on the extracted layout, room around the expansion buffer
==================================================================================================

Run 7 repeated run 6's flow on commit 8654790 (``STREAMS`` = 8) with 8 threads and gave the same layout figures.
Synthesis reported 145,969 cells and 36,728 registers. ``STREAMS`` = 2 (commit 8357174, run 8) gave 130,373
cells and 30,605 registers, the setting nearest the plan's 80,000, and it became the default. The testbench
built with two streams matches the model on every run, and the sustained workload gives 0.996 beats per cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Figure
     - Run 7 (8 streams)
     - Run 8 (2 streams)
     - Run 9 (2 streams)
   * - Synthesized cells
     - 145,969
     - 130,373
     - 130,373
   * - Placed WNS / TNS
     - -243.0 ps / -238.6 ns
     - -229.2 ps / -132.5 ns
     - -213.0 ps / -182.6 ns
   * - After the clock tree
     - -302.7 ps
     - -247.8 ps
     - -292.7 ps
   * - Hold buffers of the tree stage
     - 16,090 (margin 10 ps)
     - 16,090 (margin 10 ps)
     - 9,601 (margin 0)
   * - Global-route overflow
     - 
     - 963
     - 347
   * - Router violations
     - 0
     - 156
     - 52 after the repair stage
   * - Routed and extracted WNS / TNS
     - -236.8 ps / -382.5 ns
     - -212.3 ps / -247.8 ns
     - -255.5 ps / -332.8 ns
   * - Hold after extraction
     - -3.1 ps
     - -2.0 ps
     - -0.1 ps
   * - Cells after layout
     - 186,275
     - 169,878
     - 168,112

Congestion
----------

With two streams the core sized from the netlist shrank from 336.0 x 210.0 to 326.0 x 203.8 um, and detailed
routing of run 8 ended with 156 violations after 24 iterations, 196 of the last 259 of them shorts on M6. All
lay between x = 220 and 240 um, where the east pin edges of context and resume bank 7 face the expansion
buffer's west pin edge (523 pins on each of its macros) across a 10 um channel. The router reported:

.. code-block:: text

   [WARNING GRT-9012] 23% of the die asks for more than detailed routing can fill, up to 138% near (220.0, 149.3) um.

Run 9 widened that channel to 16.2 um, lifted the expansion pairs 16.2 um off the south edge and left 10.8 um
between them, so that horizontal wires reach the pin edges from below and between the pairs. Overflow fell to
347 and the hot spot moved to (215.5, 151.6), where bank 7's pin edge faces the metadata buffers' across
10.8 um. That channel is widened to 16.2 um in the next run.

Hold and the repair stage
-------------------------

Before any repair, 3,746 endpoints missed hold at the fast corner after the tree, 2,965 of them scan inputs
of flops whose neighbour in the chain hangs on another leaf of the tree. With a margin of 10 ps the tree stage
added 16,090 hold buffers, a tenth of the layout's cells. Run 9 repairs hold at zero margin in the tree and
routing stages and adds a stage (``flow/eco.tcl``) that extracts the routed layout, repairs hold and setup on
those parasitics and routes again what it changed. It closed hold from -2.0 ps to -0.1 ps (one endpoint).

Setup
-----

Setup is the RTL's and is worse in run 9 than in run 8 by 43 ps, with the egress logic spread round the lifted
expansion buffer. The misses fall into four groups: SRAM inputs driven from input pins through the tag lookup
(context and resume address and enable from ``in_tag``), clock-gate enables computed by several gates while the
gates sit 150 to 250 ps ahead of their registers in the tree, the front end's credit and count decisions, and
the guard trees. The RTL changes for these are in progress.
