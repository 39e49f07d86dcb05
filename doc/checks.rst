=======================
Betony-PI design checks
=======================

Sign-off does not trace scan chains, simulate the reset from an unknown state, report the clock trees'
insertion delay and skew over every sink, or measure the floorplan targets of the routed layout. The
project's own checks cover these. Each runs from the Makefile on the files that the flow leaves in
``build/betony_pi``, prints one line for each rule, starting with PASS, FAIL or NOTE, and exits non-zero on a
failure and on any file, report line or simulation result that it cannot read. Each has a second target that
builds a broken input from the real one and must see the check fail on it.

.. list-table:: Checks
   :header-rows: 1
   :widths: 20 26 54

   * - Target
     - Input
     - Rules
   * - ``check-scan``
     - routed netlist, chain list
     - Every chain shifts a pattern from ``scan_in`` to ``scan_out`` in exactly its listed length, and every
       scan flop holds its bit of the pattern at its listed place.
   * - ``check-reset``
     - RTL, synthesized and routed netlists
     - No control output is unknown after both resets are held for their minimum length from an unknown start.
   * - ``check-clocks``
     - final database, extracted parasitics
     - Every register and macro clock pin is reached by ``clk`` or ``reg_clk``. The insertion delay and skew
       of each clock at each corner are reported.
   * - ``check-routed``
     - routed DEF
     - The rules of ``check-floorplan``, and on the wires: nothing on M1 to M4 in the keep-out, signals on M1
       to M7, and at most 35% of the cells SLVT.
   * - ``check-pins``
     - pin listings and DEFs of both outlines
     - West, north and south pins of the revised outline stand where the base has them, on the same layers,
       and the east pins keep their order and spacing and move with the edge by the difference of the die
       widths.

The failing targets are ``check-scan-fails``, ``check-reset-fails``, ``check-clocks-fails``,
``check-routed-fails`` and ``check-pins-fails``. Their broken inputs are made by the scripts and the patch under ``tests/cases``.

``check-floorplan`` holds the scan-swapped netlist's utilization to the bounds in the flow's settings. As in the
flow gate, a miss that ``signoff/pending`` lists under ``floorplan_utilization`` is printed as PENDING and not
counted, and a listed row that the netlist meets fails, so that the row goes.

Scan shift
==========

The scan check simulates the routed netlist in shift mode, with ``scan_en`` and ``test_mode`` at 1, the
resets held off and both clocks at the 10 ns shift period. The cells are the kit's Verilog models, which the
check copies at run time for the LVT and SLVT flavours, since the kit models only the RVT cells. The SRAMs use
the project's macro models. The simulator runs four-state and without the cells' timing, so shift timing is
left to sign-off's ``shift`` mode.

Each chain gets its own pseudo-random sequence. The flops start unknown, so the first known bit at
``scan_out`` shows the chain's real length, which must equal its count in the chain list that scan stitching
writes. The next 128 bits
must match the sequence, inverted once for each flop because every scan flop drives only QN. After the last
shift the testbench reads each flop listed in the chain list and compares it with the bit that must have
reached it, so the list is checked flop by flop against the netlist. Finally every scan flop in the netlist
must be on the list. The list and the netlist must therefore come from the same run of the flow.

The broken input skips one flop of chain 3, ties the scan input of a flop in chain 9 low and leaves the last
flop of chain 12 off the list. The check must fail chains 3, 9 and 12 and the list.

The project's simulator serves at this size. The routed netlist of about 170,000 cells shifts its 2,164
cycles in under 10 s, so no two-state stand-in is needed.

Reset from an unknown state
===========================

The reset check starts the design with every flop and SRAM word unknown, in functional mode with every
source idle and every sink ready. Both resets fall together just after a ``reg_clk`` edge, which leaves the
fewest ``reg_clk`` edges in the reset, and are held for the minimum length of Betony-PI interface, Resets.
From their release the testbench samples each control output for 200 ns, those of ``clk`` at each falling edge
of ``clk`` and ``reg_ack`` at each falling edge of ``reg_clk``.

.. list-table:: Control outputs
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Outputs
   * - ready
     - ``in_ready``, ``cmd_ready``, ``mdi_ready``
   * - valid
     - ``out_valid``, ``sts_valid``, ``mdo_valid``
   * - output beat flags
     - ``out_first``, ``out_last``, ``out_error``
   * - register port
     - ``reg_ack``

The check runs on the RTL, on the synthesized netlist and on the routed netlist, each with the kit's models
of the clock gate and the other cells. The RTL's own assertions are left out of this run, because they fail on
the unknown state before the reset acts. In the RTL a condition that is unknown takes the else branch, which
can hide an unknown that the netlists keep, and so both netlists are run as well.

``out_first``, ``out_last`` and ``out_error`` stay unknown after reset in all three, until the first beat
leaves. They come from the output beat register, which has no reset. This is a listed miss of the check.

The broken input removes the reset of the status queue's free count. The check must then fail ``cmd_ready``, which depends on the count through the front end's status credit.

Clock skew and insertion delay
==============================

The clock check loads the database that the final stage times, in the same way, reads the parasitics that
the final stage extracted and propagates both clocks at the slow and fast corners. The variation derates of
the constraints are taken off, so the figures are nominal arrivals. It takes the rising arrival at the clock pin of every edge-triggered
register and SRAM. The clock gates are not sinks.

The specification's clocking section sets no limit on skew or insertion delay. Port budgets count from the
mean arrival of each clock, and sign-off checks the port registers against it. The check therefore fails only
on a sink that no clock reaches, and reports the figures.

.. list-table:: Clock figures of the routed layout of 168,112 cells (ps)
   :header-rows: 1
   :widths: 14 10 10 14 10 12 15 15

   * - Clock
     - Corner
     - Sinks
     - Insertion
     - Mean
     - Skew
     - Flops
     - SRAMs
   * - ``clk``
     - SS
     - 30,568
     - 276.9 to 417.0
     - 390.9
     - 140.1
     - 367.9 to 417.0
     - 276.9 to 360.9
   * - ``clk``
     - FF
     - 30,568
     - 177.9 to 266.7
     - 246.3
     - 88.8
     - 227.0 to 266.7
     - 177.9 to 230.4
   * - ``reg_clk``
     - SS
     - 67
     - 72.2 to 73.6
     - 73.0
     - 1.4
     - 72.2 to 73.6
     -
   * - ``reg_clk``
     - FF
     - 67
     - 45.9 to 47.9
     - 47.1
     - 2.0
     - 45.9 to 47.9
     -

The SRAMs are clocked earlier than the flops, so most of the skew of ``clk`` lies between the two groups. The
flops alone spread over 49 ps at SS and 40 ps at FF. ``make check-clocks`` prints the figures of the current
layout.

The broken input disconnects the clock pins of one flop and one SRAM, and the check must find both unclocked.

Routed layout
=============

``check-routed`` runs the floorplan check on the routed DEF with its routed rules on. The keep-out, macro,
pin and chain rules are judged again on the final cells and nets. On top of those, every signal wire, via and
patch on M1 to M4 must stay out of the keep-out. The DEF gives wires as centre lines, so each is widened by the
widest wire of those layers. Every via must lie within M1 to M7, and the SLVT share of the standard cells,
without taps, fillers and decaps, must be at most 35%. The flow gate also reads an SLVT share, which the final
stage counts in the same way.

The broken input adds a net with one wire on M3 across the keep-out and one on M8, and swaps every RVT cell
that has an SLVT twin to it. The check must fail all three rules.
