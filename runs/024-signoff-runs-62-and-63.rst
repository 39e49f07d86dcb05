Full sign-off runs on runs 62, 64 and 65
========================================

Runs 62 and 63 (``runs/023-format-check-restores-and-gaps.rst``) are the base and revised layouts of the RTL of
commit a08b539, which has not changed since. Their earlier full sign-off runs were ended by the machine's
out-of-memory killer or by the end of the round. Each was run again here, alone on the machine, since one full
run holds about 13 GB in its main process and about 10 GB more in its timing audits.

Base outline
------------

``signoff run signoff/betony_pi.toml --record -j 6`` on run 62's layout, with the tree of commit c61da22, ended
with SIGNOFF PASS after 2 h 42 min and wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 89 s
   PASS  placement    4 of 4 items passed, 137 s
   PASS  structure    7 of 7 items passed, 181 s
   PASS  design       14 of 14 items passed, 197 s
   PASS  grid         7 of 7 items passed, 269 s
   PASS  crossings    7 of 7 items passed, 621 s
   PASS  coverage     3 of 3 items passed, 1454 s
   PASS  equiv        6 of 6 items passed, 2198 s
   PASS  lvs          7 of 7 items passed, 2268 s
   PASS  bench        16 of 16 items passed, 2799 s
   PASS  electrical   13 of 13 items passed, 2833 s
   PASS  parasitics   3 of 3 items passed, 2844 s
   PASS  slack        36 of 36 items passed, 2855 s
   PASS  corners      11 of 11 items passed, 2857 s
   PASS  rtl          7 of 7 items passed, 2973 s
   PASS  power        4 of 4 items passed, 3748 s
   PASS  macros       19 of 19 items passed, 4102 s
   PASS  gatesim      24 of 24 items passed, 4642 s
   PASS  ir           2 of 2 items passed, 4781 s
   PASS  routing      5 of 5 items passed, 5931 s
   PASS  drc          3 of 3 items passed, 6090 s
   PASS  mutants      2 of 2 items passed, 6421 s
   PASS  exceptions   3 of 3 items passed, 9749 s
   PASS  clocks       16 of 16 items passed, 9751 s
   PASS  constrained  19 of 19 items passed, 9752 s
   PASS  sdc          21 of 21 items passed, 9753 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS betony_pi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS in ``func`` is ``in_tag[4]`` into the stage-2 slot count (+3.8 ps); in ``shift`` it is
the register port's read result (+92.5 ps). Hold at FF is +3.4 ps, into the realignment's place register. Static
IR drop is 1.83% on VDD and 2.59% on VSS. The constraint audits (clocks, sdc, constrained, exceptions) took 55
minutes of the run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``runs/signoff.csv``)
     - Run 57, before
     - Run 62
   * - Setup slack, SS
     - +3.3 ps
     - +3.8 ps
   * - Hold slack, FF
     - +0.07 ps
     - +3.4 ps
   * - Cells synthesized
     - 151,402
     - 157,204
   * - Cell area
     - 31,420.5 um2
     - 31,362.4 um2
   * - Wire length
     - 2.049 m
     - 2.003 m
   * - Power
     - 276.97 mW
     - 276.88 mW

Sign-off counts 157,204 synthesized cells, 30 fewer than the flow's synthesis report (157,234).

Mutants
-------

The base run's testbench is that of commit c61da22, so its mutant check leaves the five survivors that the CI dry
run of a27d659 had left: ``place[39]`` in the realignment, and four in control logic (29 of 30, 16 of 20). Each of
the four now has a phase that judges a documented rule at the ports and fails with the mutant in both simulators:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Mutant
     - Phase, run
     - Rule judged
   * - ``held_take != 0`` stuck at 0 (status queue)
     - one-beat commands at full rate, ``protocol``
     - Betony-PI interface, Egress (latency 13 with the mutant)
   * - ``!egress_empty`` stuck at 0 (drain gap)
     - ready after an output stall, ``stalls``
     - Betony-PI interface, Egress (``in_ready`` with 10 beats owed)
   * - reset of ``s2_extra`` and ``s2_paid`` inverted
     - gaps of a lone generate command, ``errors``
     - Betony-PI specification, Latency (10 waits for 6 extra beats)
   * - ``!s1_take`` inverted (stream-format flag)
     - format writes across a first beat, ``registers``
     - Betony-PI interface, Where requests meet

The clean-clone CI dry run of commit 17a0d87 (these phases merged, RTL unchanged) passed all 20 steps. Its
sign-off step read 29 of 30 mutants and 20 of 20 in control logic, the one survivor being ``place[39]``
(reasoned unobservable in the testbench README), coverage 99.7% of lines and 99.7% of branches, and the bench at
0.9965 beats per cycle with latency at most 12 cycles.

Revised outline
---------------

A first full run on run 63's layout was started while the base run was in its constraint audits, with its
processes' OOM score raised so that the base run would be kept. The machine ran out of memory 12 minutes later and
the killer ended that run's main process, as intended. It was started again alone once the base run had ended,
and that run was ended with the machine, which was replaced before the run had a verdict.

On the new machine the revised layout was built again from commit aeada35 (run 64: ``make flow gds views
OUTLINE=revised``, eight threads, 27 minutes), with run 63's figures: 194,682 cells, +0.3 ps setup and +3.8 ps
hold after the repair and extraction, no router violation. ``signoff run signoff/betony_pi_revised.toml --record
-j 6`` on it, alone on the machine, ended with SIGNOFF FAIL after 2 h 47 min on one item of the clock check:

.. code-block:: text

   PASS  size         2 of 2 items passed, 62 s
   PASS  placement    4 of 4 items passed, 115 s
   PASS  structure    7 of 7 items passed, 151 s
   PASS  design       14 of 14 items passed, 171 s
   PASS  grid         7 of 7 items passed, 389 s
   PASS  crossings    7 of 7 items passed, 487 s
   PASS  equiv        6 of 6 items passed, 707 s
   PASS  lvs          7 of 7 items passed, 1367 s
   PASS  bench        16 of 16 items passed, 1524 s
   PASS  coverage     3 of 3 items passed, 2017 s
   PASS  rtl          7 of 7 items passed, 2211 s
   PASS  electrical   13 of 13 items passed, 2744 s
   PASS  parasitics   3 of 3 items passed, 2754 s
   PASS  slack        36 of 36 items passed, 2769 s
   PASS  corners      11 of 11 items passed, 2770 s
   PASS  macros       19 of 19 items passed, 3535 s
   PASS  power        4 of 4 items passed, 3821 s
   PASS  ir           2 of 2 items passed, 4778 s
   PASS  gatesim      24 of 24 items passed, 4976 s
   PASS  routing      5 of 5 items passed, 6061 s
   PASS  drc          3 of 3 items passed, 6357 s
   PASS  mutants      2 of 2 items passed, 6475 s
   PASS  exceptions   3 of 3 items passed, 10040 s
   FAIL  clocks       15 of 16 items passed, 10043 s
           fail port_skew/func/SS/clk: 0.041662 ns (at most 0.0339), u_ingress.slots_ahead[1]$_DFF_P_/CLK at 0.4053,
           mean 0.3636; 3 of 2521 port registers over
   PASS  constrained  19 of 19 items passed, 10043 s
   PASS  sdc          21 of 21 items passed, 10044 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL betony_pi_revised (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Setup at SS is +2.2 ps (``in_tag[4]`` into ``u_ingress.s2_stream[1]``), hold at FF +2.8 ps in both modes, static
IR drop 1.91% on VDD and 2.68% on VSS, mutants 29 of 30 and 20 of 20 in control logic (survivor ``place[39]``),
the bench 0.9965 beats per cycle with latency 11 to 12 cycles. The run wrote its figures to the record file; they
are not committed, since the run did not sign off.

The registers over the bound are three of the four stage-2 slot counts behind ``in_tag``
(``u_ingress.slots_ahead``), which the clock check counts among the registers on port paths: their clock arrives
up to 41.7 ps after the mean, where the check allows 5% of the period, 33.9 ps. They are among the late registers
that the route stage delays with buffers at their clock pins, and each had taken two. In the base layout the slot
counts are not among the delayed registers, and the item passes. The earlier full run on run 63 had ended before
its constraint audits, which hold this item, had finished.

Run 65: registers on port paths within the bound
------------------------------------------------

The route stage's delay buffers at late registers weigh only the slacks into and out of the register. A register
on a path from or to a port of ``clk`` also carries that port's budget, which counts from the mean clock arrival,
so the stage now takes a buffer out again, at a register or at a clock gate, once a register that it moves and
that is on such a path stands more than 25.9 ps after the mean at either corner of the global route's estimate:
the check's 33.9 ps less 8 ps for the change to the extracted layout (the slot counts read about 36 ps with two
buffers at global route and 41.7 ps at sign-off). The resets, the test inputs, scan and the register port have no
budget against ``clk`` and are left out of the port paths. The log now names each delayed register's offset.

In the base layout no register that the stage delays is on such a path, so its decisions do not change: the flow
of commit 42e725f wrote the same DEF and routed netlist as that of commit aeada35, byte for byte, on this machine.
In the revised outline the four slot counts, four metadata comparisons and two ``pending_equal`` registers each
keep one buffer, between 12.6 and 24.3 ps after the mean at global route, where run 64 had given the slot counts
two. Run 65 ends at +1.0 ps setup and +5.2 ps hold after the repair and extraction (23 flavour swaps, no hold
buffer), with 194,880 cells and no router violation; the pins compare as before (``make check-pins``).

``signoff run signoff/betony_pi_revised.toml --only slack,electrical,parasitics,corners -j 6`` on run 65:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1617 s
   PASS  parasitics   3 of 3 items passed, 1622 s
   PASS  slack        36 of 36 items passed, 1630 s
   PASS  corners      11 of 11 items passed, 1631 s
   SIGNOFF PARTIAL betony_pi_revised (not signed off): 4 passed; not run: lock, design, bench, coverage, ...

Setup at SS is +2.0 ps in ``func`` (``in_tag[1]`` into a resume macro of bank 1) and +84.3 ps in ``shift``, hold at
FF +2.8 ps. In that run's arrival table at SS the slot counts stand 18.1 to 26.1 ps after the reference register at
the mean, the metadata comparisons 16.8 to 18.2 ps and the two ``pending_equal`` registers 9.4 and 21.1 ps.

Full sign-off run on run 65
---------------------------

``signoff run signoff/betony_pi_revised.toml --record -j 6`` on run 65's layout, with the tree of commit 260f45c
and alone on the machine, ended with SIGNOFF PASS after 2 h 46 min and wrote its figures to ``runs/signoff.csv``
beside the base outline's.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  placement    4 of 4 items passed, 94 s
   PASS  structure    7 of 7 items passed, 136 s
   PASS  design       14 of 14 items passed, 138 s
   PASS  grid         7 of 7 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 319 s
   PASS  crossings    7 of 7 items passed, 424 s
   PASS  lvs          7 of 7 items passed, 1279 s
   PASS  bench        16 of 16 items passed, 1393 s
   PASS  rtl          7 of 7 items passed, 1832 s
   PASS  coverage     3 of 3 items passed, 1998 s
   PASS  electrical   13 of 13 items passed, 2037 s
   PASS  parasitics   3 of 3 items passed, 2049 s
   PASS  slack        36 of 36 items passed, 2062 s
   PASS  corners      11 of 11 items passed, 2062 s
   PASS  power        4 of 4 items passed, 3639 s
   PASS  ir           2 of 2 items passed, 4015 s
   PASS  macros       19 of 19 items passed, 4150 s
   PASS  gatesim      24 of 24 items passed, 4925 s
   PASS  routing      5 of 5 items passed, 6367 s
   PASS  drc          3 of 3 items passed, 6435 s
   PASS  mutants      2 of 2 items passed, 6575 s
   PASS  exceptions   3 of 3 items passed, 9930 s
   PASS  clocks       16 of 16 items passed, 9932 s
   PASS  constrained  19 of 19 items passed, 9934 s
   PASS  sdc          21 of 21 items passed, 9935 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS betony_pi_revised: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock check's item that failed on run 64 now reads:

.. code-block:: text

   port_skew/func/SS/clk pass 0.026056 ns (at most 0.0339), u_ingress.slots_ahead[1]$_DFF_P_/CLK at 0.391,
   mean 0.3649; 0 of 2521 port registers over

The same register is the latest at TT (21.5 ps) and FF (18.2 ps). Setup at SS is +2.0 ps in ``func``
(``in_tag[1]`` into a resume macro of bank 1) and +84.3 ps in ``shift``; hold at FF is +2.8 ps in both modes, into
a scan input of the outgoing metadata buffer. Static IR drop is 1.91% on VDD and 2.68% on VSS. The mutant check
catches 29 of 30 and 20 of 20 in control logic, the survivor being ``place[39]``; coverage is 99.7% of lines and of
branches, and the bench reads 0.9965 beats per cycle and at most 12 cycles of latency.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 64 (SIGNOFF FAIL, not in ``runs/signoff.csv``)
     - Run 65 (``runs/signoff.csv``)
   * - Port skew, SS, ``clk``
     - 41.7 ps
     - 26.1 ps
   * - Setup slack, SS
     - +2.2 ps
     - +2.0 ps
   * - Hold slack, FF
     - +2.8 ps
     - +2.8 ps
   * - Static IR drop, VDD and VSS
     - 1.91%, 2.68%
     - 1.91%, 2.68%
   * - Cell area
     - 31,393.5 um2
     - 31,410.2 um2
   * - Wire length
     - 1.900 m
     - 1.900 m
   * - Power
     - 275.64 mW
     - 275.69 mW

The revised outline is signed off on run 65's layout.
