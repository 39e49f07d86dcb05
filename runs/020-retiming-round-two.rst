Second retiming round, the flow's port reference and the utilization bound
==========================================================================

Run 34 (commit 01757af, ``runs/017-retiming.rst``) placed at -155.5 ps (TNS -59.3 ns). Its placed timing
report, read by startpoint and endpoint group, gave these families:

.. code-block:: text

   -155.4  u_ingress.u_context (SRAM read data)  -> separate_lane, fetched_terms (-142.5)
   -127.0  u_ingress.pending_equal               -> stream_progress (142 failing endpoints)
   -126.8  u_ingress.u_commands.open_flags       -> words_ahead (375 failing startpoint bits)
   -116.0  u_ingress.fetched_terms               -> extra_seen
   -107.0  sts_ready                             -> u_status_queue.head
   -106.0  u_guard_path.u_finish.s9_value        -> stream[*].stream_state
    -90.3  in_tag                                -> slots_ahead
    -90.2  u_mdi_buffer.ram_count                -> count

The worst path leaves the context macro at 240 ps (its typical-only view with the 10% derate, an estimate),
passes the bank multiplexer, about 150 ps of repeaters from the far banks, the format lookup and 16 more
repeated loads. Four families were retimed on branches of their own, each proven port-identical by the port
traces of the twelve testbench runs against commit 1765155, cycle by cycle, and the combinational parts by the
equivalence checker:

- context row and early restore: a one-hot format per bank before the bank multiplexer, prefix arithmetic for
  the restore, the beat layout's output bytes picked from candidates, the early PI-start borrow registered with
  the rows;
- stream bookkeeping: the command-state lookup chosen last in the stage-2 decision, split reference sums, the
  sector length less one beat kept per stream, restore loads ahead of the decision;
- port queues: ``sts_ready``, ``mdo_ready`` and ``out_ready`` only select last between prepared values, and the
  outgoing metadata buffer's port clock gate takes its enable from registers, since sign-off on run 33 had
  ``mdo_ready`` into that gate's enable as its worst path (-70.4 ps);
- guard path: one x^512 product in the stage-7 value, and the stage-10 guard compare registered per PI byte
  and shift digit.

The flow's port reference
-------------------------

The full sign-off run on run 34's layout (``runs/019-signoff-run34.rst``) missed hold at the inputs at every
corner (-16.6 ps at SS, ``cmd_data[120]`` into ``u_ingress.command_low[12]``; -18.5 ps at FF, ``in_tag[2]`` into
a resume macro's address), while the flow had read +1.2 ps. The port delays count from a register at the mean
clock arrival, which the constraints pick as they are read. The routing, repair and final stages read them
before their parasitics were in, so the pick went by arrivals without wires: at the fast corner the flow's
inputs stood at 249.4 ps and sign-off's at 233.0 ps. Reading the constraints again after extraction, on the
same database, moved the worst hold to -16.3 ps and the worst setup from ``in_tag[2]`` by 24 ps. The flow now
reads them again once each stage's estimate or extraction is in (clock tree, global route, routed repair, final
timing). Run 35 repeated run 34's routed repair and final timing with that change:

.. code-block:: text

   repair start: setup -96.4 ps, hold -26.1 ps; 251 endpoints with hold violations
   repair:       211 hold buffers in three rounds
   final:        setup -96.2 ps (TNS -15.0 ns, was -16.7), hold +1.2 ps, 200,751 cells, 0 router violations

Integration
-----------

Each branch had placed its own families near or above their aim, but placements move a family by 30 to 50 ps
from one netlist to the next without a change in its logic, and so did the combinations. Runs 36 to 44 placed the
combinations with the flow change, at 4 threads; utilization is the floorplan check's, at the scan swap, against
its bound of 55 to 61% for the base outline.

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 10 10 16

   * - Run
     - Branches on commit 1765155
     - Synthesized
     - WNS (ps)
     - TNS (ns)
     - Utilization
   * - 36
     - port queues, guard path
     - 154,211
     - -186.7
     - -87.5
     - 60.6%
   * - 37
     - run 36 and context row
     - 
     - -140.7
     - -75.2
     - 
   * - 38
     - context row, stream bookkeeping
     - 150,583
     - -96.8
     - -20.3
     - 60.9%
   * - 39
     - run 38 and guard path
     - 150,858
     - -115.1
     - -32.1
     - 61.1%, fails
   * - 40
     - all four
     - 150,859
     - -68.6
     - -20.7
     - 61.1%, fails
   * - 41
     - run 38, port queues and the guard path's stage-7 product
     - 156,383
     - -73.1
     - -3.5
     - 61.3%, fails
   * - 42
     - run 38 and port queues
     - 156,242
     - -94.1
     - -19.4
     - 61.1%, fails
   * - 43
     - run 38, status queue and outgoing metadata buffer
     - 150,213
     - -113.9
     - -28.9
     - 60.9%
   * - 44
     - run 38 and outgoing metadata buffer
     - 155,685
     - -127.0
     - -29.3
     - 61.0%, fails

The synthesized cell counts move by up to 6,000 between these netlists because synthesis keeps whichever of
its builds it rates fastest: an effort-3 build that maps adders to XOR cells (about 150,600 cells and 51,300 um2)
or an effort-2 balanced build (about 156,000 cells and 51,450 um2). Run 40 read the best worst slack of the
round, with every family between -40 and -69 ps, and run 41 the best total (-3.5 ns); both, and every
combination with the port queues or the guard path but one, placed over the bound of 61%. Run 38's branches,
the context row and the stream bookkeeping, landed with the flow change and the testbench phases of
``tb/README.rst`` (run 45). The port-queue and guard-path branches stay off main, so sign-off's worst path of run
33 (``mdo_ready`` into the port clock gate) is still in the landed RTL.

Utilization at its bound
------------------------

The outline was fixed at RTL freeze on the frozen netlist (144,656 cells), which measured 58.3% at the scan
swap. The retiming since has added registers and prepared values, and the netlists of this round measure 60.9 to
61.3%. The revised outline, computed from the base, would start at 66.3 to 66.7% against the plan's 64%. Every
further retiming now meets the bound of 61% first. Either the outline is derived again from the netlist as it
stands or the design sheds area; neither was done in this round.

Run 45
------

Run 45 is the clean-clone CI flow of commit 2df4e04 (run 38's RTL with the flow change and the testbench
phases), at 8 threads. It placed exactly as run 38 did, -96.8 ps (TNS -20.3 ns), since placement repeats
whatever the thread count. After the clock tree it read -89.2 ps; routed, repaired and extracted it reads
-39.6 ps (TNS -24.6 ns) against run 34's -96.2 ps, with hold +0.7 ps, 197,899 cells, 11.2% of them SLVT, and
no router violation. The total got worse while the worst got better: with the reference register picked from
the wired tree, the output ports are held to an edge about 24 ps earlier than before. The worst placed paths:

.. code-block:: text

   -96.8  u_core_reset_sync.stage_two -> mdo_valid (the port gated by the synchronized reset)
   -93.2  out_ready                   -> u_egress.selects_held
   -90.9  u_guard_path.u_finish.s9_value -> stream[*].stream_state
   -86.2  u_ingress.u_context (SRAM read data) -> early_select
   -83.8  u_ingress.pending_equal     -> stream_progress

The repair on the extracted layout started from -84.7 ps and hold -12.3 ps, and inserted 88 hold buffers in
two rounds. The sign-off bench, coverage and mutants ran in the same CI: 12 of 12 runs pass (0.9965 beats a cycle,
latency 11 to 12 cycles), 99.8% of lines and 99.9% of branches, and 28 of 30 mutants and 19 of 20 in control
logic caught. The survivors are the realignment's stuck select of run 34's list, the status queue's occupancy
(``held_take``), and a new one in the per-bank format one-hot, ``bank_format[70]`` stuck at 0 (bank 4, format
entry 6), which no run reaches.

Sign-off's slack and electrical checks on run 45
------------------------------------------------

``signoff run signoff/betony_pi.toml --only slack,electrical -j 4`` on run 45's layout: electrical rules pass
(13 of 13 items), and slack passes 32 of 36 items. The flow and sign-off now agree on setup within 0.5 ps:

.. code-block:: text

   fail output_setup/func/SS: -0.001107 ns (at least 0), u_egress.output_beat[529]$_DFF_P_/QN to out_tag[8];
        1 of 710 endpoints miss, by 0.001107 ns in all
   fail hold/func/FF: -0.000196 ns (at least 0), in_tag[7] to
        u_ingress.u_resume.g_bank[2].u_ram_low.u_macro/addr_in[7]; 2 of 82632 endpoints miss, by 0.000305 ns in all
   fail hold/shift/FF: -0.000196 ns (at least 0), the same path; 2 of 82630 endpoints miss
   fail setup/func/SS: -0.040132 ns (at least 0), u_ingress.u_context.g_bank[7].u_ram.u_macro/rd_out[104] to
        u_ingress.separate_lane[4]$_DFF_P_/D; 1107 of 82640 endpoints miss, by 14.04 ns in all

Setup and hold at TT and hold at SS are met. The routed repair had left +0.7 ps of hold at FF against its margin
of 6 ps on the SRAM address pins behind ``in_tag``, whose setup it also has to keep; sign-off's extraction reads
0.9 ps less there. Each miss stands in ``signoff/pending``.
