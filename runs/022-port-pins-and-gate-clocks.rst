Port pins, clock gates and SRAM hold, runs 49 to 58
===================================================

Run 48 missed setup at SS by 27.4 ps at sign-off, on two families. ``out_ready`` reached the enables of the
egress output register's clock gates late, and ``in_tag`` reached the resume macros' address pins late. Both
start at a port whose pin sat at the bottom end of its edge, and both end where the clock arrives early. A clock
gate is clocked ahead of its registers by its own delay and its branch. The SRAMs' clocks reach the fast corner
about 80 ps after the registers' mean, where they reach the slow corner about 30 ps after it, so their inputs
from ports need hold buffers at FF that cost about twice their delay at SS on the same pin. The netlist is that
of run 48 in every run below (commit 2a86e1d, 151,432 cells synthesized), and so is the placement until the pins
move. Run 53 was made at four and at eight threads, with the same figures, and the CI flow of commit 6a6f75e (run
57, eight threads, clean clone) wrote the same DEF and routed netlist as run 55, byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 14 14 14

   * - Run
     - Change against run 48
     - Placed (ps)
     - Setup (ps), TNS (ns)
     - Hold (ps)
     - Cells
   * - 49
     - delay buffers at the clock pins of clock gates at the clock tree stage
     - -122.4
     - -19.4, -0.45
     - +1.7
     - 203,512
   * - 50
     - run 49, and the SRAM clock delay counting the hold repair's cost
     - -122.4
     - -23.4, -1.04
     - +3.3
     - 199,484
   * - 51
     - run 49, and the handshake, end and tag pins at the middle of the west and east edges
     - -53.4
     - -6.3, -0.01
     - +1.4
     - 200,767
   * - 52
     - clock gate delay buffers at global route instead of the clock tree stage
     - -122.4
     - -8.8, -0.04
     - +3.7
     - 198,285
   * - 53
     - run 52 with the pins at the middle
     - -53.4
     - +0.4, 0
     - -22.7
     - 195,022
   * - 54
     - run 53, and the SRAM clock delay counting the hold repair's cost (hold in hand 6 ps)
     - -53.4
     - +2.0, 0
     - -18.1
     - 190,141
   * - 55
     - run 54 with 20 ps of hold in hand; single-pin hold buffers and flavour swaps after the repair
     - -53.4
     - +2.1, 0
     - +1.3
     - 191,403
   * - 56
     - run 55 with a cost ratio of 2.6 and 30 ps in hand, swaps to 0 ps
     - -53.4
     - +0.8, 0
     - +0.9
     - 189,515

Setup, hold and cells are after routing, the routed repair and extraction, at SS and FF in ``func``.

Clock gates
-----------

At the clock tree stage the enables of the egress output gates read -100 to -216 ps before any repair, so the
loop of run 49 gave every gate three buffers and took the outputs of some registers negative. At global route,
after the setup repair, the slacks stand near the routed ones, and run 52's loop delayed ten gates by one to three
buffers, with the gated registers' inputs and outputs still in hand. It gained 10 ps over run 49 at the same
placement.

Pins
----

The west and east pins ran in data path order from the bottom end, so ``in_valid``, ``in_tag``, ``out_ready`` and
the rest stood at y 6 to 14 um while their loads spread over 200 um of edge and into the band at mid-height. With
them between bits 256 and 255 at the middle, placement went from -122.4 to -53.4 ps (TNS -32.7 to -8.6 ns), and
the routed setup of run 53 was met.

Hold at the resume macros
-------------------------

With ``in_tag`` nearer, its shortest paths to the resume macros' addresses shrank, and run 53 ended with hold at
-22.7 ps on about twenty of those pins, where most had 20 to 90 ps of setup in hand (run 54). The routed repair inserted no
buffer on them, and its log gives no reason. Three steps closed it:

- The SRAM clock delay now counts the setup that the hold repair will cost. At the clock tree stage each SRAM's
  input setup slack is reduced by twice its hold shortfall at FF, less the hold to keep in hand, so macros fed
  from ports take fewer delay buffers (run 54, 6 ps in hand: -18.1 ps; run 55, 20 ps: -9.9 ps).
- After the routed repair, a delay buffer goes in front of each short pin alone, where its setup keeps the
  buffer's cost. On run 54 an RVT buffer gave 15 to 24 ps at FF and cost 39 to 58 ps at SS, about 2.6 times;
  SLVT buffers, at 40 ps of assumed cost, took run 55 to -1.2 ps, and the repair run again to -0.2 ps.
- Last, cells on the paths of the ends within 2 ps take another threshold flavour, one at a time, and keep it
  where the end gains and the other check stays at or above its margin. Footprints and pins are the same, so the
  wires and their extraction stay. Seven swaps took run 55 to +2.1 ps setup and +1.3 ps hold.

The margin is there because sign-off's extraction reads a little apart from the flow's. Sign-off's timing on run
55 with the swaps aimed at 0 ps (flow +1.2 ps setup, +0.4 ps hold) met setup everywhere and missed hold at FF by
0.39 ps on one pin, ``in_tag[1]`` to ``u_ingress.u_resume.g_bank[4].u_ram_high.u_macro/addr_in[1]``, in both
modes.

Revised outline
---------------

Run 58 is the first layout of the revised outline, from the same netlist and the flow of run 57 with the
revised outline's die (328.698 um wide, the eastern 5% removed):

.. code-block:: text

   placed               WNS -80.5 ps   TNS -6.1 ns
   routed and repaired  WNS  +3.1 ps   TNS  0        hold +3.6 ps
   cells 188,415   SLVT 16.1%   router violations 0

``make check-pins`` compares its pin listing with run 57's: 533 west, 334 north and 121 south pins in place
on the same layers, and the 534 east pins in their order and spacing, 17.334 um further west. Its failing
target swaps two east pins and moves one north pin, and the comparison names all three.

``make equivalence OUTLINE=revised`` proved the routed netlist equal to the RTL. ``signoff run
signoff/betony_pi_revised.toml --only timing`` passed slack in both modes at every corner (36 of 36 items, setup
+3.1 ps at SS and hold +2.1 ps at FF in ``func``), electrical rules, parasitics and corners. It was stopped in
its constraint audits, which take over two hours, and no other check has been run on run 58, so the revised
layout is not signed off.

Sign-off of run 57
------------------

``signoff run signoff/betony_pi.toml --record -j 6`` ran the whole sign-off in both modes on run 55's DEF, GDS and
netlists, which run 57 reproduced byte for byte, with the testbench and pending list of commit 6a6f75e. It ended
after 2 h 18 min:

.. code-block:: text

   PASS  size, placement, structure, grid, design, crossings, lvs, equiv, coverage, bench, electrical
   PASS  parasitics, slack, corners, rtl, macros, power, gatesim, ir, routing, drc, mutants
   PASS  exceptions, constrained, clocks, sdc, goals
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS betony_pi: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 48 (sign-off)
     - Run 57 (sign-off)
   * - setup at SS, ``func``
     - -27.4 ps, 237 endpoints
     - +3.3 ps
   * - hold at FF, both modes
     - +2.1 ps
     - +0.07 ps
   * - static IR drop, VDD and VSS
     - 1.86%, 2.58%
     - 1.83%, 2.58%
   * - power (workload, seed 1)
     - 279.5 mW
     - 277.0 mW
   * - mutants, all and control logic
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20

Hold at FF is met by 0.07 ps where the flow read +1.3 ps, so the 2 ps aim of the flavour swaps leaves little over
the difference between the two extractions. The lock check had nothing to judge, since the run started from a
checkout without the locked files beside it; ``signoff lock`` from the main checkout passes. The first start of
this run was ended by the machine's out-of-memory killer eight minutes in, while the flow of run 57 and two
timing runs were also going; it was started again with fewer jobs beside it.
