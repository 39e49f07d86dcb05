Full sign-off run on run 18's layout
====================================

``make signoff SIGNOFF_JOBS=6`` ran the whole sign-off, in 3 h 43 min, in both modes at SS, TT and FF on run
18's routed base layout (commit 559740f, ``runs/010-power-grid-and-eco.rst``). A clean-clone CI run of commit
2b31d73, whose flow inputs are those of 559740f, built the same layout: its ``final.summary`` and ``final.def``
are identical.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   OPEN  coverage     1 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  bench        14 of 16 items passed
   OPEN  mutants      0 of 1 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        33 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       19 of 19 items passed
   OPEN  gatesim      18 of 24 items passed
   FAIL  ir           2 of 3 items passed
   PASS  routing      5 of 5 items passed
   FAIL  drc          3 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  goals        1 of 1 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL betony_pi (not signed off): 21 passed; failed: ir, drc, slack; open: bench, coverage, mutants, gatesim, record; not applicable: frozen, antenna, rebuilt, levels, faults

What still fails
----------------

Setup at SS in ``func`` misses on the port paths from ``in_tag`` into the SRAM addresses, by less than at run 16
(-32.7 ps, 111 endpoints):

.. code-block:: text

   fail setup/func/SS: -0.017169 ns (at least 0), in_tag[6] to
        u_ingress.u_context.g_bank[6].u_ram.u_macro/addr_in[6]; 190 of 78573 endpoints miss, by 0.6455 ns in all

The SRAM clocks arrive about 80 ps after the registers' mean at the fast corner, behind their delay buffers, so
these inputs carry hold buffers for the SRAMs' 50 ps hold, which the slow corner then pays. Two of them miss hold
at FF by 1.4 ps, in both modes, where the flow's own extraction read +2.2 ps after a repair with 3 ps of margin:

.. code-block:: text

   fail hold/func/FF: -0.001433 ns (at least 0), in_tag[0] to
        u_ingress.u_resume.g_bank[0].u_ram_low.u_macro/addr_in[0]; 2 of 78566 endpoints miss, by 0.002028 ns in all

Both are listed in ``signoff/pending``. The next layout needs a larger hold margin in the routed repair, at
least the 3.6 ps between the two extractions.

The two eviction runs of the testbench miss the latency limit as before (review case R20), so coverage and
mutants cannot run. At gate level ``test=errors`` misses by one beat from the starts that set the bench's clock
to one (review case R22, ``tb/README.rst``).

What now passes
---------------

Static IR drop is within 3% on both rails with the new grid, fed at the same assumed chip grid (now 252 points
a rail, one on every M9 strap at each row):

.. code-block:: text

   VDD  Worstcase IR drop: 1.53e-02 V   Percentage drop: 2.18 %   (cell near (57.5, 147.7) um)
   VSS  Worstcase IR drop: 1.78e-02 V   Percentage drop: 2.54 %   (resume SRAM g_bank[5].u_ram_high)
   Total power: 2.69e-01 W

DRC ran on 154 of the die's 770 windows and found nothing that it judges. The rows of ``ir`` and
``drc`` in ``signoff/pending`` were left from run 16 and fail as stale ("nothing fails under the pending row");
they were removed after the run.

Timing audit, goal and verdict
------------------------------

The clock, constraint and exception checks, which rest on a timing audit that walked every port twice in each
mode (about 3 h 40 min on one thread), passed, and so did the goal of 0.995 beats per cycle (0.9965). ``ir``
and ``drc`` failed only on their stale rows. The verdict is FAIL because the two hold misses at FF were not
listed when the run started (they are now), and ``record`` stays open while no layout is kept as signed off.
