Format check of protocol errors, metadata waits and skid-register reads, runs 66 to 69
=======================================================================================

This round changes ingress for review cases R42, R43 and the part of R38 that was left
(``doc/design_review.rst``), each with testbench phases that failed on the RTL before it.

* R42. A last beat with no open command, waiting at ingress behind a full status queue, counted as closing a
  command of its tag's format, so a format write was taken while another command on that format was open. Each
  stage-1 entry now has a command-state lookup of its own, and only a last beat of an open tag counts. The
  lookups made the format check the design's latest path at synthesis (130 ps short by the estimate, from the
  command state's group decode through the check to the kept format entries), so the check is registered and
  used a cycle late, and a write also waits for a cycle after its formats were unsure.
* R43. A beat that ingress took into the skid register behind a separate-layout sector end waiting for its
  metadata entered stage 1 a cycle after the wait, so the second output beat of such a beat left 13 cycles
  after the metadata. The input now closes while a sector end waits in stage 1 for its metadata. A first version
  formed the hold from the wait itself and put the design's latest path at synthesis on ``in_ready`` (281 ps
  short by the estimate, from the context row through a restore's metadata compare). The hold is now formed
  from registers: the stream's sector-end flags and word compares made a cycle ahead for either pop of the beat
  ahead, the mark of a beat moving from the skid register, and the last cycle's wait.
* R38. A beat that entered the skid register in the cycle before it moved lost its context read to the first of
  two setups taken back to back. The command port now also pauses after a setup's check when a beat enters the
  skid register in that cycle. A restore moving from the skid register whose resume read meets another command's
  row write now uses its read of the cycle before.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 14 12 16

   * - Run
     - RTL and flow
     - Placed (ps), TNS (ns)
     - Setup (ps), TNS (ns)
     - Hold (ps)
     - Cells synthesized, after layout
   * - 66
     - a first state of the round, run 65's flow
     - -53.4, -7.2
     - +1.0, 0
     - +4.9
     - 152,735, 198,160
   * - 67
     - run 66 in the revised outline
     - -75.6, -7.3
     - +1.3, 0
     - +3.1
     - 152,735, 192,233
   * - 68
     - a second state, with the skid-register sector end judged by the pop
     - -68.3, -8.2
     - +3.1, 0
     - +3.0
     - 152,452, 196,887
   * - 69
     - run 68 in the revised outline
     - -52.0, -3.8
     - +1.9, 0
     - +0.9
     - 152,452, 194,614
   * - 70
     - the round (commit 090cc03), run 65's flow
     - -71.3, -11.0
     - +4.7, 0
     - +6.1
     - 153,065, 198,429
   * - 71
     - run 70 in the revised outline
     - -169.0, -43.7
     - -21.6, -1.32
     - +3.9
     - 153,065, 193,017

Setup and hold are those of the flow after routing, the repair and extraction, at SS and FF, with seven threads
and the two outlines side by side. No run had a router violation left after the repair stage.

Runs 66 to 69 were laid out while the round was still changing. In run 66 the hold for a sector end moving from
the skid register compared its words with the count left after the pop of the beat ahead in every cycle, which
wraps when that beat does not pop, so a hold could be missed. Runs 68 and 69 select the count by the pop, and
sign-off's timing groups passed on both (``--only slack,electrical,parasitics,corners``: setup +3.8 and +2.9 ps
at SS, hold +0.9 and +0.4 ps at FF). Their hold for a beat of unknown position then also closed the input behind
every command's second beat when it followed its first beat at once, one lost cycle a command, which the
workload's interleaved commands did not show, and a protocol-error beat on a tag whose context row was never
written took unknown values into the hold in the four-state simulator and hung the run. Run 70's RTL holds the
input only behind a restore, since a command's second beat is never a sector end, and judges the wait of a beat
in stage 1 only for a beat of an open command, which takes the unknown row out of the hold. That case was not run
again, since the skid-register phases set up the tags of their protocol errors.

Run 70 closed with the flow unchanged. Its placed setup ends on the context macros' path into the registered
format terms and on the gap rule's sector-end compares behind ``metadata_overflow``, which the metadata-wait hold
loads further. Run 71, the same netlist in the revised outline, placed at -169.0 ps, with the path from context
bank 6 into ``separate_lane`` and ``fetched_terms`` 110 ps worse than in run 69, and the repair stages left
-21.6 ps on the status port's ``sts_data`` outputs, the registered format check behind the command state, the
``out_ready`` gate enables and the guard path's stage-9 state. The routed repair stopped at -37.5 ps, judging that
further steps cost more area than they gained, with 21.6% of the cell area free (RSZ-9933). The worst path runs
from ``u_status_queue.sts_data[27]`` to its port, and the clock tree left that register 65.6 ps after the mean
arrival at SS (408.2 against 342.6 ps), so the layout would also fail the clock check's bound of 33.9 ps for
registers on port paths. The route stage put no delay buffer at that register's clock pin. The revised outline is
not closed for this RTL, and no flow change was made for it in this round.

.. code-block:: text

   Startpoint: u_status_queue.sts_data[27]$_DFFE_PP_
   Endpoint: sts_data[27] (output port clocked by clk)
    408.21  408.21   clock network delay (propagated)
     79.81  488.02 v u_status_queue.sts_data[27]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     56.28  692.76 ^ output26912/Y (BUFx3_ASAP7_75t_SL)
    342.58 1020.58   clock network delay (propagated)
   -340.00  673.04   output external delay
            -21.57   slack (VIOLATED)

Testbench
---------

Each defect has phases that failed on the RTL before the round (``tb/README.rst``). The format writes behind a
protocol-error last beat in ``registers`` read ``FORMAT[0]`` as 0x616 where 0x220 is expected. The phases of two
output beats behind a held sector end in ``formats`` left three beats 13 cycles after the metadata with the word
one or two cycles late. The setup pairs behind a held sector end left the first beat's output 13 cycles after its
transfer with the pair from the sector end's cycle. The hold for metadata waits kept beats out of the skid register
behind a held sector end, so the skid-register phases of ``formats`` and ``protocol``, which had parked their beat
there, now park it behind a full status queue. With the final RTL all twelve runs pass in the two-state build,
also with the instance at ``STREAMS`` = 12 (workload 0.9958 and 0.9796 beats per cycle with seeds 1 and 2, as
before), and print BENCH PASS in the four-state simulator. The workload runs at 0.9965 beats per cycle, as before.

The clean-clone CI dry run of commit dac72ae passed all 20 steps in 43 minutes beside the sign-off run below. Its
sign-off step read mutants 29 of 30 (survivor ``place[39]``, as before) and 20 of 20 in control logic, coverage
99.6% of lines and 99.6% of branches, and its flow wrote the same DEF and routed netlist as run 70, byte for byte.

Sign-off
--------

``signoff run signoff/betony_pi.toml --record -j 6`` on run 70's layout, with the tree of commit dac72ae and the
CI dry run beside it for its first 45 minutes, ended with SIGNOFF PASS after 2 h 18 min and wrote its figures to
``runs/signoff.csv``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  placement    4 of 4 items passed, 80 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  structure    7 of 7 items passed, 109 s
   PASS  crossings    7 of 7 items passed, 370 s
   PASS  equiv        6 of 6 items passed, 575 s
   PASS  grid         7 of 7 items passed, 1014 s
   PASS  lvs          7 of 7 items passed, 1582 s
   PASS  rtl          7 of 7 items passed, 1593 s
   PASS  coverage     3 of 3 items passed, 1959 s
   PASS  electrical   13 of 13 items passed, 2100 s
   PASS  parasitics   3 of 3 items passed, 2112 s
   PASS  slack        36 of 36 items passed, 2124 s
   PASS  corners      11 of 11 items passed, 2125 s
   PASS  bench        16 of 16 items passed, 2146 s
   PASS  power        4 of 4 items passed, 2488 s
   PASS  macros       19 of 19 items passed, 2880 s
   PASS  gatesim      24 of 24 items passed, 3156 s
   PASS  ir           2 of 2 items passed, 3349 s
   PASS  routing      5 of 5 items passed, 4386 s
   PASS  drc          3 of 3 items passed, 4610 s
   PASS  mutants      2 of 2 items passed, 4698 s
   PASS  exceptions   3 of 3 items passed, 8267 s
   PASS  clocks       16 of 16 items passed, 8268 s
   PASS  constrained  19 of 19 items passed, 8268 s
   PASS  sdc          21 of 21 items passed, 8270 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS betony_pi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS in ``func`` is ``in_tag[4]`` into the address of resume macro bank 7 (+2.6 ps), and in
``shift`` the register port's read result (+106.0 ps). Hold at FF is +0.8 ps in both modes, on a scan path of the
outgoing metadata buffer, where the flow read +6.1 ps. Static IR drop is 1.81% on VDD and 2.54% on VSS. The clock
check puts ``u_egress.output_beat[38]`` 32.5 ps after the mean at SS, the latest of 2,536 port registers, within the
bound of 33.9 ps. The mutant check left ``place[39]`` (29 of 30, 20 of 20 in control logic), coverage is 99.6% of
lines and of branches, and the constraint audits ended about an hour after the mutants.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``runs/signoff.csv``)
     - Run 62, before
     - Run 70
   * - Setup slack, SS
     - +3.8 ps
     - +2.6 ps
   * - Hold slack, FF
     - +3.4 ps
     - +0.8 ps
   * - Synthesized cells (sign-off's count)
     - 157,204
     - 153,035
   * - Cell area
     - 31,362 um2
     - 32,235 um2
   * - Wire length
     - 2.003 m
     - 2.052 m
   * - Power
     - 276.9 mW
     - 278.1 mW

The revised outline's rows in ``runs/signoff.csv`` are still those of the full sign-off run on run 65
(``runs/024-signoff-runs-62-and-63.rst``), of the RTL before this round, since run 71 did not close and no sign-off
run was made on it.

Left open
---------

* The revised outline is not closed for this RTL (run 71) and has no sign-off run on it.
* Two mends of R38 are not exercised by any phase: the command port's pause for a beat entering the skid register,
  and the kept resume read of a restore moving from the skid register (testbench README, Limits).
* The hold for metadata waits counts no word that enters the incoming flop queue in the cycle itself, so the input
  also stays closed in the cycle in which a wait ends, and in the first cycle of a sector end whose last word came
  in the cycle of its transfer. The workload, whose metadata leads its data, does not meet either case.
* A beat taken within three cycles after ``sts_ready`` returns, behind a last beat that waits for status room,
  leaves up to 15 cycles after its transfer, and the specification (Gaps) gives the status queue no gap rule while
  Betony-PI interface (Egress) promises gaps after an ``sts_ready`` stall. It is set up by
  ``+test=registers +beats_at_status_release`` and listed in the testbench README.
