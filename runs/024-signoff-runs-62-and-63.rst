Full sign-off runs on runs 62 and 63
====================================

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
the killer ended that run's main process, as intended. It was started again alone once the base run had ended
(``signoff run signoff/betony_pi_revised.toml --record -j 6``, tree of commit 17a0d87).

That run had not ended when this record was last written.
