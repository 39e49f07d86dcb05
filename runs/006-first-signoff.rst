First full sign-off, on run 8's layout
======================================

The first full sign-off run is the first run of every sign-off check, on run 8's routed layout (commit 8357174,
STREAMS = 2) in both modes, ``func`` and ``shift``, at SS, TT and FF. The layout is the flow's routed database as ``make flow``
left it, with its DEF, and the GDS from ``make gds``, which merges the routed DEF with the kit's standard-cell
layouts. The kit ships the fakeram macros as LEF and Liberty only, so the GDS holds them as empty cells, and
sign-off takes each one as a black box drawn as its LEF pins.

.. code-block:: text

   signoff run signoff/betony_pi.toml -j 2          2 h 29 min, SIGNOFF FAIL
   cells          130,343 synthesized, 169,878 placed, utilization 80.1%
   die            330.3 x 208.2 um
   flow           setup WNS -212.3 ps  TNS -247.8 ns  hold -2.0 ps  router violations 156
   clock          latency 348 ps, skew 52 ps, port skew 30 ps

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Check
     - Verdict
     - Figure and cause
   * - size, placement, grid, crossings, equiv, macros, parasitics, corners, clocks, sdc, constrained,
       exceptions
     - pass
     - 5,195 crossings in ``func``, all under the five listed entries: the register port's request and
       acknowledge synchronizers, its held access and read data (qualified), and the four reset synchronizers.
       The shift mode is not searched, since every flop takes its chain there.
   * - structure
     - fail
     - 23 unread inputs: ``reg_addr[1:0]`` and ``reg_wdata[31:11]``. The register port decodes whole words and
       no register holds more than 11 bits. Now listed under ``[[allow]]`` with that reason, and the check passes.
   * - lvs
     - fail
     - 56 shorts, the router's own (below). The GDS matches the database in every cell, wire and via.
   * - routing
     - fail
     - 178 markers in 23 rules (the flow's router counted 156, 74 of them shorts), every one at x 222 to 237 um
       and y 80 to 144 um, on the pin side of the expansion buffer's banks 2 and 3. The trace finds 71 shorts
       there and no open.
   * - drc
     - fail
     - 12 markers in 5 rules that stock blocks do not break (M4.S.2, M5.S.2, M6.S.2, V4.S.1-2-3, V5.S.1-2-3),
       all in the same place as the router's. The deck ran on 143 of the 714 windows, and 134,396 markers fell
       in the 14 rules that stock blocks break too.
   * - slack
     - fail
     - Setup -207.3 ps at SS in ``func`` (3,433 of 64,742 endpoints, TNS -214.6 ns), output setup -32.8 ps,
       setup -72.3 ps at TT and -8.0 ps at FF, hold -0.17 ps at FF in both modes. Details below.
   * - electrical
     - fail
     - 161 pins over the 320 ps slew limit at SS (67 at TT, 62 at FF), in both modes. The worst are the clock
       gates' SE pins on ``test_mode`` (1.59 ns). ``in_data[365]`` reaches logic with no buffer.
   * - power, ir
     - error
     - The workload fails on the final netlist at cycle 16: the bench requires ``scan_out`` to be 0 in
       functional operation, which holds only until the chains are stitched.
   * - bench, coverage, mutants, gatesim
     - fail, error
     - Eleven of twelve runs fail on latency over 12 cycles, on the RTL and both netlists. Only
       ``test=registers`` passes. Coverage and mutants need a passing bench and so did not run. On the final
       netlist every run, ``test=registers`` included, also fails on ``scan_out``.
   * - goals
     - error
     - No ``bench_beats_per_cycle``, since the workload run fails before it is judged.
   * - record
     - error
     - ``runs/signoff.csv`` has no row yet. It is written with ``--record`` once a layout is worth keeping.
   * - lock, frozen, antenna, rebuilt, levels, faults
     - n/a
     - The run was made from a working copy with no locked folder beside it, so lock compared nothing.
   * - rtl
     - error
     - The check's RTL reader leaves ``stream_context``, ``stream_progress`` and ``stream_offset`` of the
       front end as unmapped memories, because each stream's entry is written under its own gated clock.

Slack
-----

The setup miss at SS is the front end's, as in run 6. Its worst paths start at ``u_ingress.context_row`` and
end at the enables of the metadata queues' clock gates. They carry about 640 ps of logic, and the launching
flop sits behind its own clock gate, so it is clocked 170 ps after the capturing gate:

.. code-block:: text

   u_ingress.context_row[101]$_DFF_P_/CLK        0.3775   (behind u_ingress.u_row_gate)
   u_mdi_buffer.g_queue[12].u_gate.u_cell/ENA    1.0206   data arrival
   u_mdi_buffer.g_queue[12].u_gate.u_cell/CLK    0.8828   (0.2048 after the period)
   slack                                        -0.2073

At TT and FF the worst path runs from ``out_ready`` through about 300 ps of logic to an address pin of the
expansion buffer, whose clock pin is reached before the registers' mean arrival that the input budget counts
from. The SRAM's setup time is its typical view's at every corner. The output miss runs from the core reset
synchronizer's last stage through the gate that drops ``mdo_valid`` during reset. The hold miss at FF (0.17 ps)
is a scan path, from ``u_mdo_buffer.ram_count[2]`` into the scan input of ``u_ingress.s1_data[32]``.

The slew misses are on ``test_mode``. The flow holds it at 0 by case analysis, as the functional constraints
do, so timing repair never buffers the net that reaches every clock gate's SE pin and the reset bypass muxes.

IR drop, estimated
------------------

Power and IR drop could not run on the bench as it stands. To estimate them, the workload was run outside the
repository on a copy of the bench with the ``scan_out`` check and the latency verdict removed:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Note
   * - power_mw (TT, workload seed 1)
     - 253.2
     - 168.2 mW of it in the 30 macros
   * - macro power
     - 5.6 mW each
     - about 4.1 mW from the fakeram Liberty files, plus the 1.5 mW that sign-off adds
   * - drop on VDD
     - 7.40% (51.8 mV)
     - at the resume SRAMs of bank 7, at x 42.4 um
   * - drop on VSS
     - 18.84% (131.9 mV)
     - at the resume SRAMs of bank 5, at x 42.4 um, y 22.9 um

The feed points are 28 on VDD and 24 on VSS, on a 50 um grid for each rail, because the specification gives no
bump pitch. With the VSS grid starting at (50, 50) um, the south-west corner lies about 60 um from its nearest
VSS point, which is most of the difference between the rails. Both rails are well over the 3% limit in any case.
The sign-off tool adds ``macro_mw`` to each macro's Liberty power rather than replacing it, so each macro counts
5.6 mW where the specification's 1.5 mW was meant.
