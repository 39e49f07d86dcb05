Full sign-off run on run 25's layout
====================================

``signoff run signoff/betony_pi.toml -j 6`` ran the whole sign-off in both modes at SS, TT and FF on run 25's
routed base layout (commit 9caf0f1, rebuilt from the same RTL and flow in the clean-clone CI build of commit 1b5c1b9, whose
later commits changed only the testbench and documents), starting from commit 95baeb4. The run did not end: after
about four hours, while the timing audits of the constraints were still running, the machine ran out of memory
with the flows and simulations of the retiming work beside it, and the kernel ended the sign-off process
(12.5 GB resident). Clocks, the constraint checks (sdc, constrained, exceptions), goals and record were
therefore not judged, and there is no verdict. The check lines that it printed:

.. code-block:: text

   PASS  lock, size, placement, design, structure, grid, crossings, equiv, lvs, coverage, bench, electrical
   PASS  parasitics, corners, power, macros, ir, routing, drc, mutants
   ERROR rtl          0 of 1 items passed
   OPEN  slack        34 of 36 items passed
   FAIL  gatesim      24 of 25 items passed
   N/A   rebuilt, frozen, antenna

What fails
----------

Setup misses at SS and TT in ``func`` on the paths from ``in_tag`` into the resume SRAM addresses, as the
slack-only run on the same layout had read (``runs/014-latency-fixes.rst``); both rows are pending:

.. code-block:: text

   fail setup/func/SS: -0.13545 ns (at least 0), in_tag[2] to
        u_ingress.u_resume.g_bank[1].u_ram_high.u_macro/addr_in[2]; 1497 of 81960 endpoints miss, by 61.82 ns in all
   fail setup/func/TT: -0.011207 ns (at least 0), in_tag[2] to
        u_ingress.u_resume.g_bank[1].u_ram_high.u_macro/addr_in[2]; 11 of 81960 endpoints miss, by 0.07112 ns in all

Every gate-level run passed on run 25's netlists, so the pending row for gate-level runs, written for run 21's
netlists, had nothing under it and fails as stale; it is removed:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed
        fail pending/*: nothing fails under the pending row betony_pi:gatesim:*: remove the row

The RTL check could not run. Its synthesis of the RTL found the egress ring, one array whose parts load through
57 gated clocks, as a memory with a write port per clock, which no mapping builds:

.. code-block:: text

   ERROR rtl          0 of 1 items passed
        error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Since commit a7cbc3b each ring place is a vector of its own; the same synthesis script then leaves no memory
unmapped, and the RTL check passes on run 33's layout (7 of 7 items, ``runs/017-retiming.rst``). The mutants check noted the same cell when it could not try its survivors for equivalence.

What passes
-----------

DRC, LVS, routing, equivalence of the final netlist with the synthesized one, crossings, structure, electrical
rules (every input behind its buffer), corners and parasitics. Static IR drop reads 1.81% on VDD and 2.49% on
VSS, fed at the assumed 50 um pitch of the chip's grid. Hold is met at every corner in both modes. The bench,
coverage and mutants checks ran on the RTL of commit 95baeb4 and pass, with survivors 0, 90, 97, 100 and 108 as
before.
