Runs 19 and 20: placed timing
=============================

Run 18 placed at -115.8 ps (TNS -68.8 ns, 2,133 failing endpoints), against the aim of about -34 ps, 5% of the
period, after placement with scan flops, clock gates, derates and uncertainty. Run 14 of nearly the same netlist
had placed at -42.0 ps. Both runs below start from run 18's floorplan, power grid and settings and stop after
placement. Slacks are at the slow corner with ideal clocks, from ``reports/placed_summary.rpt`` and from
``report_checks -format end`` on ``placed.odb``.

Causes
------

The placement repair of run 18 gave up early. Its table stopped improving at -191.9 ps in the fourth round and
took every later round back, and the layout tool gave the reason:

.. code-block:: text

   [INFO RSZ-9933] Room was not short (14141 um^2 free, 50.5 % of the cells): further steps gained less
   than they cost (rows marked x). At this slack 1 % of the period is worth 1.1 % of area.

Half of the free area was left unused while the clock was missed by 17%, so the worst paths of run 18 say more
about where that repair stopped than about the logic. Its two largest groups were:

* ``out_ready`` into the four egress queue registers: 1,191 failing endpoints at up to -100.9 ps, 24.5 ns of the
  TNS. ``out_ready`` arrives 270 ps into the cycle at the south-east corner, and it selected the next beat of all
  2,128 queue bits, which spread 160 um up the east edge with the output pins. After the price change below, 859
  of them still failed at -46.3 ps and made 16.2 of the 21.7 ns of TNS.
* The late word counts into the metadata buffers: ``md_push_count`` from stage 11 into the outgoing buffer's free
  count (-115.8 ps, 290 ps of logic after the count arrived, most of it an adder chain) and ``mdi_pop_words`` from
  ingress into the incoming buffer's head and counts (-112.1 ps).

Fixes
-----

Run 19 prices 1% of the period at 10% of cell area in every repair, where the layout tool's default was 1.2%
(``tools/`` holds the setting). The repair then ran thirteen rounds, and the same netlist placed at -60.7 ps.

Run 20 adds two RTL changes that keep the function (Specification, RTL freeze):

* The egress output queue is the output register and a ring of three registers behind it. A beat lands in the
  same ring register whether a beat leaves in that cycle or not, and a pop moves the ring's head, so
  ``out_ready`` selects only the output register's 532 bits and a 2-bit pointer.
* The metadata buffers form their next free count, head and word counts for each of the 16 values of the pushed
  or popped word count, and the late count only selects among them.

Synthesis gave 147,633 cells and 37,517 registers (run 18: 145,598 and 37,515), with a smaller cell area (50,056
against 50,261 um2). Twelve testbench runs of the RTL in Verilator (workload, formats, errors, eviction,
protocol, stalls, registers and the three reset tests, some with two seeds) give the same figures on both RTL
states, the cycle counts, latencies and throughput included. The two eviction runs fail on latency on both, as
before (1,118 and 927 beats over the limit). Equivalence of the new netlist, the mutants and coverage were not
run here.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Placed, worst slack (ps) / TNS (ns) / failing endpoints
     - Run 18
     - Run 19
     - Run 20
     - Run 20, seed 2
   * - Whole design
     - -115.8 / -68.8 / 2,133
     - -60.7 / -21.7 / 1,282
     - -41.6 / -6.75 / 562
     - -53.9 / -7.02 / 550
   * - Egress queue registers
     - -100.9 / -24.7 / 1,194
     - -46.3 / -16.3 / 863
     - -18.5 / -0.08 / 8
     - -2.5 / -0.00 / 1
   * - Metadata buffer counts
     - -115.8 / -1.85 / 21
     - -25.5 / -0.25 / 17
     - -18.4 / -0.15 / 15
     - -50.4 / -0.49 / 16
   * - Ingress credit counts
     - -112.6 / -2.01 / 22
     - -26.6 / -0.30 / 22
     - -19.7 / -0.22 / 17
     - -53.9 / -0.59 / 22
   * - Ingress stream context and progress
     - -96.2 / -21.2 / 312
     - -24.5 / -1.45 / 158
     - -27.2 / -3.01 / 277
     - -31.5 / -4.06 / 304
   * - ``in_tag`` into the SRAM addresses
     - -84.6 / -4.79 / 132
     - -45.7 / -2.17 / 125
     - -41.6 / -1.96 / 117
     - -40.4 / -0.72 / 80
   * - Guard finishing into the stream state
     - -83.2 / -0.28 / 8
     - -60.7 / -0.18 / 3
     - -3.8 / -0.01 / 2
     - -15.7 / -0.04 / 3
   * - Output ports behind the reset synchronizer
     - -78.9
     - -33.3
     - -10.2
     - -12.0
   * - Cells after placement
     - 175,750
     - 177,585
     - 178,722
     - 181,638

Placement draws
---------------

Placement moves by tens of ps from one draw to the next, so run 20's netlist was placed again with other seeds
of the global placer, with and without the new price:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run 20's netlist
     - Price 10% (WNS / TNS)
     - Default price (WNS / TNS)
   * - Seed 1 (run 20)
     - -41.6 ps / -6.75 ns
     - 
   * - Seed 2
     - -53.9 ps / -7.02 ns
     - -102.2 ps / -42.7 ns
   * - Seed 3
     - -78.0 ps / -33.0 ns
     - 
   * - Seed 4
     - -48.4 ps / -7.52 ns
     - 

The price is worth about 50 ps and 35 ns of TNS on run 20's netlist as on run 18's, for 0.9 to 1.6% more
standard-cell area. No outgoing metadata count is among the failing endpoints of any draw, and the incoming
metadata counts follow the ingress logic that forms ``mdi_pop_words``. The third draw is the exception for egress:
``out_ready`` reached the output register through 19 buffers over 413 um for 153 um of distance, and missed at
-78.0 ps on 529 bits, because the output register lines the east edge and ``out_ready`` enters at its south end.

A trial moved the east handshake, flag and tag pins to the middle of the edge. Its four draws read -36.0, -131.9,
-45.3 and -142.9 ps: two repairs took back every buffering round and stopped far from the clock (27 and 5,254
buffers inserted, against 5,700 to 12,900 elsewhere), and a second repair call on the first of them took itself
back. The pins stay at the south end, and the trial is not kept.

What is left
------------

No draw reaches the aim of about -34 ps. What remains lies in ingress and in the floorplan, and moves
between draws:

* ``in_tag`` into the context and resume SRAM addresses (-41.6 ps in run 20). The read is issued from the input
  pins, 305 ps into the cycle, and the context row's address pins lie 200 um above the ``in_tag`` pins and up to
  233 um east of them. The paths are wire: 245 ps of buffers and wire where the tool's best figure for the same
  distance is 139 ps. Moving the ``in_tag`` pins up the west edge shortens the context paths by as much as it
  lengthens those to the southern resume macros, whose address pins sit 40 um above the die's bottom edge, so the
  pins stay where they are.
* The ingress credit counts (``space_taken_held``, ``words_ahead``, ``slots_ahead``) and the incoming metadata
  counts behind ``mdi_pop_words`` (-53.9 and -50.4 ps in the second draw). They start at the context row
  registers, run 17 to 20 cells of logic through the per-format metadata compare and the hit select, and then
  a 7-bit add and clamped subtract against ``mdo_free``, 180 to 220 um away. Forming the credit results for each
  value of ``beat_words_out`` from the registered terms, and letting the late value select, as the metadata
  buffers now do, takes the add and subtract off the late path.
* Guard finishing into the stream state (-60.7 ps in run 19, -3.8 ps in run 20). The last removal step's
  parity trees feed the compare and the flag update in one cycle. The draws differ by the threshold flavour
  that the repair leaves on a chain of five XOR cells.
* Output ports gated by the core reset synchronizer (``sts_valid``, ``mdo_valid``, ``out_valid``), whose
  synchronizer sits at the south-west and whose ports sit 290 to 450 um away.
* The status queue from ``sts_ready`` (-30.5 ps in run 20), placed about 150 um west of its pins.

Hold margin of the routed repair
--------------------------------

The repair on the extracted layout of run 18 aimed at 3 ps of hold and ended at +2.2 ps by the flow's
extraction. Sign-off read four SRAM inputs at the fast corner from 2.5 to 4.2 ps lower than the flow, and two of
them missed:

.. code-block:: text

   endpoint at FF                                              flow      sign-off
   u_ingress.u_resume.g_bank[0].u_ram_low.u_macro/addr_in[0]   +2.82 ps  -1.40 ps
   u_ingress.u_resume.g_bank[4].u_ram_high.u_macro/addr_in[1]  +2.23 ps  -0.60 ps
   u_ingress.u_context.g_bank[4].u_ram.u_macro/wd_in[88]       +4.26 ps  +0.30 ps
   u_ingress.u_context.g_bank[0].u_ram.u_macro/wd_in[18]       +3.58 ps  +1.10 ps

On flop endpoints the two agree within 0.5 ps. On the first path the data arrives at the same time in both
(371.2 and 371.0 ps), and the SRAM's clock pin 4.2 ps later in sign-off (314.5 against 310.3 ps), behind the
last of its delay buffers, which drives 25 fF of wire to the clock pin at the macro's top edge. A margin of
6 ps covers the largest gap, the 0.8 ps by which the repair ended under its aim, and 1 ps in hand. On run 18's
final extraction 78 endpoints hold less than 6 ps at the fast corner (27 SRAM pins, 51 flop inputs, most of
them scan inputs), 33 less than 5 ps, and together they lack 78 ps, a few dozen delay cells. None of the 78 has
less than 10 ps of setup at the slow corner in the same extraction, so setup is not expected to pay for it.
This was judged from run 18's reports and database and has not been run.

The clock tree, routing and the repair on the extracted layout were not run on either netlist, so their
figures, and the hold that the new repair price buys at the fast corner, are not known.
