Full sign-off run on run 16's layout
====================================

``make signoff SIGNOFF_JOBS=3`` ran the whole sign-off in both modes at SS, TT and FF on run 16's routed base
layout (commit 2235977, the flow of ``runs/008-clock-tree.rst``). The flow's figures of run 16 are those of a
clean-clone CI run of commit 361c5c3, whose ``final.summary`` is identical. The run used about 12 GB.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   FAIL  lvs          7 of 8 items passed
   OPEN  bench        14 of 16 items passed
   OPEN  coverage     1 of 2 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  power        4 of 5 items passed
   FAIL  electrical   13 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        35 of 41 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       19 of 19 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   FAIL  routing      5 of 7 items passed
   OPEN  gatesim      18 of 24 items passed

The failures of ``lvs``, ``power``, ``electrical``, ``routing`` and all but one of ``slack`` are pending rows from
the first sign-off run (on run 8's layout) under which nothing fails any longer: the shorts, router markers,
slews, port buffer, output setup, setup at TT and FF, hold at FF and the power run's workload failure are gone.
Those rows were removed. The ``rtl`` check, listed before as a fault of its reader, passes since the stage-1
entries are written as one register per entry (commit 2235977).

What still fails
----------------

Setup at SS in ``func`` misses on the port paths from ``in_tag`` into the SRAM addresses, against the flow's
-25.4 ps:

.. code-block:: text

   fail setup/func/SS: -0.032705 ns (at least 0), in_tag[7] to
        u_ingress.u_resume.g_bank[0].u_ram_low.u_macro/addr_in[7]; 111 of 78573 endpoints miss, by 0.9158 ns in all

Hold is met at every corner in both modes, and setup at TT and FF.

Static IR drop is over 3% on both rails, with the chip's grid assumed to feed every M9 strap every 50 um:

.. code-block:: text

   fail drop/VDD: 4.937 % (at most 3), 34.6 mV at u_ingress.u_resume.g_bank[7].u_ram_high.u_macro (51.916, 66.528)
   fail drop/VSS: 13.383 % (at most 3), 93.7 mV at clkbuf_2_2_0__040603_ (281.259, 18.36)
   Total power      : 2.71e-01 W

The VSS drop falls from about 80 mV along the southern rows to 13 mV along the northern ones, because VSS's first
row of feed points is 50 um from the south edge. VDD's worst lies between its feed rows. At 3.6 W/mm2 the M8 and
M9 mesh at a 21.6 um pitch is too sparse for 3% whatever the alignment of the chip's grid; the grid was not
changed in this run.

The two eviction runs of the testbench miss the latency limit as before (1,118 and 927 beats, at most 22 and 23
cycles), so coverage and mutants cannot run: both need every run to pass.

Checks the run had not ended
----------------------------

The run was stopped after 3 h 35 min, so that this work could land, without ``drc`` (66 windows done), ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels``, ``goals``, ``faults`` and ``record``.
Their verdicts on this layout are therefore unknown, and the run has no SIGNOFF line. ``gatesim`` shows a new miss. On both the synthesized and the final netlist, ``test=errors`` misses the latency
limit by one beat (13 cycles) when the netlist starts from all ones or from the second random start state, and
passes from the others, and the eviction runs' counts change with the start state (701 or 1,118 beats for seed 1).
A register without a reset therefore steers the ingress's pacing. It has not been found, and it stands in
``signoff/pending``. All other runs pass from every start state.
