Full sign-off run on run 21's layout
====================================

``make signoff SIGNOFF_JOBS=6`` ran the whole sign-off, in 3 h 58 min, in both modes at SS, TT and FF on run 21's routed base
layout, in the clean-clone CI build of commit a2636e1 brought to commit 084c451 (later commits of that main
changed only documents, so no stage was rebuilt). The RTL is the one before the latency fixes of
``runs/014-latency-fixes.rst``, so the testbench results are those of that RTL. The check lines, with the passing ones joined:

.. code-block:: text

   PASS  lock, size, placement, design, structure, grid, crossings, equiv, rtl, lvs, power
   PASS  parasitics, corners, ir, macros, routing, drc, exceptions, clocks, constrained, sdc, goals
   OPEN  coverage     1 of 2 items passed
   OPEN  bench        12 of 16 items passed
   OPEN  mutants      0 of 1 items passed
   FAIL  electrical   12 of 13 items passed
   OPEN  slack        33 of 36 items passed
   OPEN  gatesim      16 of 24 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL betony_pi (not signed off): 22 passed; failed: electrical; open: bench, coverage, mutants,
   gatesim, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

What fails
----------

Setup at SS in ``func`` misses on the port paths from ``in_tag`` into the resume and context SRAM addresses, as
in run 18, and hold at FF misses on three of them by 0.4 ps in both modes. The flow's own extraction had read
-28.1 ps of setup and +0.9 ps of hold on the same layout:

.. code-block:: text

   fail setup/func/SS: -0.025386 ns (at least 0), in_tag[3] to
        u_ingress.u_resume.g_bank[7].u_ram_low.u_macro/addr_in[3]; 106 of 81652 endpoints miss, by 0.6386 ns in all
   fail hold/func/FF: -0.000392 ns (at least 0), in_tag[7] to
        u_ingress.u_resume.g_bank[5].u_ram_high.u_macro/addr_in[7]; 3 of 81644 endpoints miss, by 0.000795 ns in all

The electrical check fails on three input ports that drive logic with no buffer between, which the routed
repair of run 21 left (the placed and tree-stage databases of run 21 still had every input behind its buffer):

.. code-block:: text

   fail port_buffers: 3 ports meet logic with no buffer or pad between: in_tag[2], in_valid, sts_ready

The flow holds the input ports' nets from placement on since commit 9caf0f1, so that no repair moves a load
onto them. The testbench runs ``+test=errors``, both eviction runs and ``+test=protocol`` fail as on the RTL
(review cases R22, R24 and R25), on the synthesized and the routed netlist alike and from every start state;
the other runs pass at gate level. Coverage and mutants could not run on this RTL.

What passes
-----------

Lock, size, design, placement, structure, grid, crossings, equivalence, RTL, LVS, power, parasitics, corners,
macros, routing and DRC pass, and static IR drop is within 3% on both rails:

.. code-block:: text

   VDD  Worstcase IR drop: 1.25e-02 V   Percentage drop: 1.79 %
   VSS  Worstcase IR drop: 1.75e-02 V   Percentage drop: 2.50 %
   Total power: 2.75e-01 W
