Format check, restores, victims and ingress gaps, runs 59 to 63
===============================================================

This round changes the RTL for the defects of review cases R31 and R37 to R41: the format check now follows
the commands that are open at the ports (R40), a restore keeps its rows through resume-row and setup writes
(R41, R38), the victim choice sees a stripped-PI hold released in the current cycle (R39), and ingress leaves a
gap ahead of a separate-layout sector end whose words or room would come late (R31, R37). Each change came with a
testbench phase that failed on the RTL before it. The branches were laid out one by one as they were ready, so
runs 59 to 61 carry part of the round and run 62 carries all of it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 14 12 16

   * - Run
     - RTL and flow
     - Placed (ps), TNS (ns)
     - Setup (ps), TNS (ns)
     - Hold (ps)
     - Cells synthesized, after layout
   * - 59
     - the format check alone (f09cfeb), run 57's flow
     - -141.7, -33.7
     - -16.8, -0.19
     - +3.7
     - 150,824, 193,940
   * - 60
     - the format check, restores and victims (6622e57), flavour swaps of the end cell
     - -93.2, -10.6
     - -10.2, -0.02
     - +3.8
     - 151,297, 187,315
   * - 61
     - run 60 with delay buffers at the clock pins of late registers at global route (5c5fc2d)
     - -93.2, -10.6
     - +3.3, 0
     - +6.1
     - 151,297, 184,683
   * - 62
     - all of the round (a08b539), run 61's flow, five threads
     - -53.6, -6.0
     - +3.8, 0
     - +6.1
     - 157,234, 193,344
   * - 63
     - run 62 in the revised outline, four threads
     - -58.6, -2.7
     - +0.3, 0
     - +3.8
     - 157,234, 194,682

Setup and hold are those of the flow after routing, the repair and extraction, at SS and FF. No run had a
router violation.

Flow changes
------------

Run 59 ended on clock-gate enables behind ``out_ready`` and ``cmd_valid`` (-16.8 and -13.7 ps), which the
flavour swaps did not touch, since they skipped clock gates and registers. A clock gate's enable setup is about
20 ps shorter in SLVT than in RVT (57 against 34 ps at the table's first point), so the swaps now also try the
clock gate or register at the end of a setup path. Such a cell moves the clock or the launch of other paths, so
its swap must leave the worst setup and hold of the whole design where they stood or above the margin, which
rose from 2 to 3 ps, since sign-off read hold 1.2 ps below the flow on run 57.

Run 60 ended on the stage-2 slot count behind ``in_tag`` (``slots_ahead``, -10.2 ps), nine SLVT gates after the
pin's buffer, with 38 to 96 ps of room on the paths that those registers launch. At global route, after the
clock gates' delay buffers, up to two delay buffers now go in at the clock pin of each of the 40 worst failing
registers while that raises the worse of the slacks into and out of it. Run 61 delayed eight registers and met
both checks after the ECO with no swap left to make. Run 62 delayed 22, most of them in the register port's
read result and error count behind the synchronized log events.

Sign-off
--------

A full sign-off run on run 62's layout (six jobs) was ended by the machine's out-of-memory killer after about 20
minutes, while the revised outline's run and the CI dry run ran beside it; lock, size, placement, design,
structure, grid, equivalence and crossings had passed. A partial run with the layout checks was ended the same
way, this time by the score that had been raised for it, so that the revised run went on. Runs of single groups
then judged the base layout:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Run 62, base
     - Run 63, revised
   * - Setup at SS, ``func``
     - +3.8 ps (flow +3.8)
     - +2.2 ps (flow +0.3)
   * - Hold at FF
     - +3.4 ps (flow +6.1)
     - +2.8 ps (flow +3.8)
   * - Slack, electrical, parasitics, corners
     - pass
     - pass
   * - IR drop, VDD and VSS
     - power passes, IR not ended
     - 1.91%, 2.68%
   * - LVS
     - pass
     - pass
   * - Gate-level runs, RTL check, routing, macros
     - not run
     - pass (24 of 24 gate-level runs)
   * - DRC, constraint audits, goals, record
     - not run
     - DRC and mutants pass; the constraint audits had not ended when the round ended, so no verdict

The full sign-off runs on both layouts that followed are in ``runs/024-signoff-runs-62-and-63.rst``.

Left open
---------

Run 62 was made at five threads. The CI flow of commit a27d659, at eight threads on a clean clone, wrote the same
DEF and routed netlist as run 62, byte for byte.
