Retiming the latency fixes' paths
=================================

Run 25's placed timing missed the 678 ps clock by 227.8 ps (TNS -108.2 ns), most of it on paths that the fixes
of review cases R22 and R24 had lengthened (review case R27). The changes below move logic across registers or
split it, and leave every port's behavior unchanged. Runs 26 to 32 stop at placement, at four threads; runs 33 and
34 are CI flows at eight threads (run 33 placed exactly as run 32 did, so the thread count does not move the
result).

How the changes were checked
----------------------------

- Port traces: a copy of the testbench, kept outside the repository, writes every output port in every cycle.
  The twelve runs give the same traces before and after each change. The only differences are output data in
  the first four cycles of the random-start reset runs, while reset is asserted and no output is valid, which
  come from the new registers' start values.
- The decode of the context row with the new format terms is proven equal to the old decode for every row and
  entry by a SAT miter; the same miter finds the difference when the separate-layout term of the shorter sector
  length is left out.
- A check in the trace copy compares the registered format terms with the terms of the registered row's current
  entry in every cycle after reset: no difference in any of the twelve runs, and a difference in
  ``+test=formats`` and ``+test=reset_reg`` when the forwarding of an accepted format write is taken out.
- The rewritten stream position arithmetic is proven equal to the old expressions by SAT.
- The RTL with the fixes of R28 to R30 merged passes the twelve runs, with traces equal to those of the fixes
  alone (same exceptions).

Placed timing
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 14

   * - Run
     - Commit and change
     - WNS (ps)
     - TNS (ns)
   * - 25
     - 9caf0f1, before (CI, eight threads)
     - -227.8
     - -108.2
   * - 26
     - da5420c, the row's format lookup and decode in front of the row register
     - -192.9
     - -70.6
   * - 27
     - 826e1e8, the format entry alone registered beside the row
     - -173.9
     - -73.5
   * - 28
     - 302be40, the entries as they stand after the edge formed ahead of the row's select
     - -144.3
     - -58.4
   * - 29
     - dc48abc, the format terms selected in the capture cycle
     - -126.8
     - -41.3
   * - 30
     - 893fa31, run 29 with the position arithmetic, guard finish and accumulator changes
     - -140.6
     - -74.4
   * - 31
     - a7cbc3b, run 30 with the look-ahead, bank multiplexers, stage-1 compares, egress, buffers and
       register port changes
     - -145.9
     - -41.9
   * - 32
     - a70ab1e, run 31 with the fixes of R28 to R30 and the registered early-restore positions
     - -130.5
     - -24.1

Run 26 put the decode after the SRAM read, which moved the miss onto the macro's read data (-192.9 ps into the
decoded context); runs 27 and 28 kept only the selection there. From run 29 on, the worst start is the
registered format terms, through the early restore's stage-3 layout into the extra-beat count. Results move by
30 to 50 ps on a family from one netlist to the next with no change in its logic, so a single run judges a
change only where its logic depth falls.

In run 32, by start point: the format terms into the extra-beat count -130.5 ps (43 endpoints), the context
macros' read data into the format terms -90.9 ps (98), ``in_tag`` into the SRAM addresses -82.0 ps (74), the
metadata buffer's valid -76.5 ps, the guard compare at stage 9 -71.2 ps, and the command-state flags -55.2 ps
(300 endpoints). Run 25 had 1,223 failing endpoints led by the context row at -227.8 ps.

Routed
------

Run 33, the CI flow of commit 54fe6ac (the RTL of run 32), routed with no router violation and read -71.6 ps of
setup after the routed repair and extraction (TNS -11.4 ns) and +3.1 ps of hold, with 197,780 cells after
layout and 18.3% SLVT. Sign-off's slack, electrical and RTL checks on its layout pass electrical and RTL and
read -70.4 ps at SS (357 endpoints, TNS -9.6 ns); TT and hold are met:

.. code-block:: text

   fail setup/func/SS: -0.070409 ns (at least 0), mdo_ready to u_mdo_buffer.u_port_gate.u_cell/ENA;
        357 of 83090 endpoints miss, by 9.64 ns in all
   PASS  rtl          7 of 7 items passed

The worst sign-off path is new: ``mdo_ready`` into the enable of the outgoing metadata buffer's port clock gate,
which the tree clocks about 170 ps ahead of the registers, so the port budget loses that much at the gate.

Run 33's floorplan check failed: its netlist placed at 61.1% utilization, over the bound of 61% for the base
outline. The guard finish's registered byte checks and stage-9 copies (commit 7909f4b) were taken out again,
since the stage-9 compare had read -76 ps without them (run 29) and -71 ps with them (run 32). Run 34, the CI
flow of commit 01757af, then placed at 60.4% with 153,310 cells synthesized (the netlist maps to more and
smaller cells) and read -155.5 ps placed (TNS -59.3 ns) and -96.2 ps routed (TNS -16.7 ns), hold +1.2 ps, no
router violation, 200,650 cells after layout and 18.9% SLVT. Removing one change moved the whole design by 25 ps
at placement, in families it does not touch.

Not kept
--------

- A copy of the reset synchronizer's second flop for each handshake port took the reset paths into the ports
  off the miss list (-83.3 ps into ``out_valid``), but the first flop then fed five flops, against the
  synchronizer scheme of the crossing check; it was taken out again.
- A one-hot decode of each PI byte select gained about 30 ps on the PI byte registers for 7,400 more cells.
- The guard finish's registered byte checks and stage-9 copies, for the utilization bound (see Routed).
- Assertions that tied each new copy or bound to its original caught every fault injected into a scratch copy,
  but from a random start they fire before the first reset, and sign-off's random-start reset runs stopped on
  them at time 0 (the metadata buffer's one-hot head). They were taken out; the port traces check the copies.
