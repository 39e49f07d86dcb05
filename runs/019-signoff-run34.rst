Full sign-off run on run 34's layout
====================================

``signoff run signoff/betony_pi.toml -j 6`` ran the whole sign-off in both modes at SS, TT and FF on run 34's
routed base layout (the clean-clone CI build of commit 01757af, with the documents and pending list of commit
1765155, which changed nothing else). No other heavy job ran beside it this time; the flows and simulations of
the retiming round were held to two placements at a time, and their processes were made the first choice of the
machine's out-of-memory killer.

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, crossings, equiv, coverage, electrical, parasitics
   PASS  corners, lvs, bench, rtl, power, macros, gatesim, ir, routing, drc, mutants
   FAIL  slack        29 of 36 items passed
   ERROR sdc, exceptions, constrained, clocks   0 of 1 items passed
   PASS  goals
   OPEN  record       0 of 1 items passed
   N/A   rebuilt, frozen, antenna, levels, faults
   SIGNOFF FAIL betony_pi (not signed off): 23 passed; failed: slack, clocks, sdc, constrained, exceptions;
         open: record

What fails
----------

Hold at the inputs, at every corner and in both modes. The flow had read +1.2 ps:

.. code-block:: text

   fail hold/func/SS: -0.016649 ns (at least 0), cmd_data[120] to u_ingress.command_low[12]$_DFF_P_/D;
        19 of 82602 endpoints miss, by 0.09315 ns in all
   fail hold/func/TT: -0.012925 ns (at least 0), cmd_data[120] to u_ingress.command_low[12]$_DFF_P_/D;
        21 of 82602 endpoints miss, by 0.07868 ns in all
   fail hold/func/FF: -0.018531 ns (at least 0), in_tag[2] to
        u_ingress.u_resume.g_bank[4].u_ram_low.u_macro/addr_in[2]; 69 of 82602 endpoints miss, by 0.3555 ns in all

The shift mode reads the same three figures. The input delay counts from a register at the mean clock arrival,
which the constraints pick when they are read; sign-off read them on the extracted layout and took
``u_guard_path.u_head_tree.part64[321]`` (349.4 ps at SS) and ``u_guard_path.u_finish.s8_value[36]`` (233.0 ps at
FF). The flow's routing, repair and final stages had read them before any parasitics, and their pick stood at
249.4 ps at FF, so the flow timed the inputs 16 ps later than sign-off did and repaired no hold there. The flow
now reads the constraints again once each stage's parasitics are in (``runs/020-retiming-round-two.rst``, run 35).

Setup at SS in ``func``, which is pending:

.. code-block:: text

   fail setup/func/SS: -0.089569 ns (at least 0), u_ingress.fetched_terms[50]$_DFF_P_/QN to
        u_ingress.extra_seen$_DFF_P_/D; 474 of 82611 endpoints miss, by 10.63 ns in all

Setup at TT and every other slack item (recovery, removal, gating, pulse width) pass.

The constraint audits did not finish, so clocks, sdc, constrained and exceptions have no verdict:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 15044 s
        error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out);
        see .../timing/func/SS/audit.log

The audit of each mode traces the paths of every one of the 1,493 ports, once before the exceptions are applied
and once after. In ``func`` at SS the first pass had written all 1,493 ports to its record and the second at
least 109 when the time-out ended it. The configuration's patience is now 6, which allows each tool six hours; a full
run then takes longer than the four hours of this one, and none has been made with it yet. The four checks stand
in ``signoff/pending`` as not judged.

What passes
-----------

DRC, LVS, routing, equivalence of the final netlist with the synthesized one, the RTL check (7 of 7 items), the
gate-level runs (24 of 24), crossings, structure, electrical rules, corners and parasitics. Static IR drop reads
1.80% on VDD and 2.49% on VSS, fed at the assumed 50 um pitch of the chip's grid. The bench, coverage and mutants
checks ran on the RTL of commit 1765155 and pass, with survivors 0, 91, 99, 101, 103 and 109, as CI had read.
