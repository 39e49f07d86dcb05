Runs 17 and 18: the power grid, the routed repair and the register acknowledge
==============================================================================

The sign-off run on run 16's layout read 4.94% of static drop on VDD and 13.38% on VSS against 3% per rail
(``runs/009-signoff-run16.rst``). The worst VSS point, (281.3, 18.4) um, lies on the rail of the last row
under the expansion buffer. Rows are cut at the macro halo of 1.08 um, and the SRAM grid had the same halo, so
the core's M5 straps stopped exactly on that rail and no via joined it to the grid along the whole macro edge
(75 um there, 43 um under the contexts and the metadata buffers, 27 um beside two resume stacks). The grid
generator warned of those rails at run 16 too. VDD's worst point lay at the west resume SRAMs, where the M8 and
M9 mesh at a 21.6 um pitch carried the current of a 50 um stretch between feed rows.

Grid trials
-----------

Each trial rebuilt the grid on run 16's routed layout and solved the static drop with the cell powers of the
sign-off run on that layout and the same feed points (every M9 strap where the assumed chip grid crosses it).
The project's own solve is a diagnostic, not the sign-off figure. With the grid as built it read 4.94% on VDD,
as sign-off did, and 9.52% on VSS against sign-off's 13.38%.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - M8 and M9 pitch, SRAM grid halo
     - VDD (%)
     - VSS (%)
     - Worst VDD point
     - Worst VSS point
   * - 21.6 um, 1.08 um (run 16)
     - 4.94
     - 9.52
     - west resume SRAMs
     - rail under the expansion buffer
   * - 10.8 um, 0.54 um
     - 3.12
     - 3.99
     - west resume SRAMs
     - west resume SRAMs
   * - 5.4 um, 0.54 um
     - 2.28
     - 2.78
     - west resume SRAMs
     - west resume SRAMs

With the SRAM grid's halo at 0.54 um the generator found no rail without a via. Signals stop at M7, so the
mesh now takes a VDD and a VSS strap of 1.6 um every 5.4 um on M8 and M9, which keeps the 1 um spacing that
straps of that width need. The feed points were printed again from the new grid (252 on each rail).

Run 17
------

Run 17 is run 16's netlist with the new grid, laid out afresh. Placement read -80.0 ps, the tree stage
-72.1 ps, and after routing, the repair on the extracted layout and extraction -33.1 ps (TNS -3.1 ns), hold
+1.9 ps, 194,981 cells and no router violation. In the repair stage one round of hold repair and setup repair
was taken back by the setup repair itself, because it ended worse than it began, and only 4 nets were routed
again.

Repair trials on run 17's routed layout, each followed by the flow's last extraction:

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Repair on the extracted layout
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cells
   * - One round of hold and setup repair, incremental routing (run 17)
     - -33.1
     - -3.11
     - +1.9
     - 194,981
   * - Same, with area priced at 20% for 1% of period
     - -33.2
     - -3.11
     - +1.9
     - 194,981
   * - The router's own routed repair: rounds of repair, routing and extraction, bad rounds taken back
     - -27.2
     - -0.94
     - +1.7
     - 190,486

The routed repair is the repair stage's hook from run 18 (``tools/layout_hooks.tcl``). Without the hook the
stage makes the single round as before.

A trial of the SRAM clock delays with the hold that each later edge costs at the fast corner counted against
the SRAM's input slack, at 2.5 ps of slow-corner delay per ps of hold repair, started from run 16's placement.
It left fewer delay buffers on the expansion buffer, the metadata buffers and half the resume banks, and ended
at -69.6 ps after the tree (run 16: -62.3 ps) and -32.0 ps, TNS -1.69 ns and hold -2.8 ps after the repair
(run 16: -25.4 ps). The criterion took each SRAM's worst hold over all its inputs, which are mostly not the
late ones. It was not kept.

Run 18
------

Run 18 adds one RTL change and one flow constraint to run 17's settings.

* ``reg_ack`` is now gated by the synchronized handshake reset, as the interface states (review case R23,
  commit 9ae7e94). From a random start with seed 4 every run had failed on an acknowledge with no request, and
  every run from a zero start behaves as before. Synthesis gave 145,598 cells, against 144,656 on the frozen
  RTL.
* A first start of run 18 read -1436.9 ps after placement, from ``rst_n`` to ``reg_ack``: the flow leaves
  ``test_mode`` free, so it timed the synchronizer bypass into the new gate against the core period less the
  register port's 2 ns output budget, and placement repair spent itself there (TNS -261 ns). The flow's
  constraints now put no setup bound from the resets to the outputs. Sign-off's ``func`` mode holds
  ``test_mode`` at 0, where no such path exists, and its ``shift`` mode bounds the resets by 10 ns. That start
  was stopped after placement.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
   * - Placement
     - -115.8
     - -68.8
     - 
   * - Clock tree and its repair
     - -55.4
     - -28.2
     - -0.3
   * - Routed, repaired and extracted
     - -15.5
     - -0.20
     - +2.2

.. code-block:: text

   cells 190471
   slvt_percent 15.55
   setup_wns_ps -15.5
   setup_tns_ps -196.1
   hold_wns_ps 2.2
   router_violations 0

The routed repair kept three rounds (-16.9, -15.5 and -15.5 ps) and stopped when the fifth changed nothing.
The worst ends are the extra-beat flag of ingress (-15.5 ps), ``in_tag`` into the SRAM addresses (-10.0 ps) and
the streams' guard state (-8.5 ps). Placement read worse than in any run since 13 (the realign's place flag
into the outgoing metadata count, and the context row into ingress's credit counts), and is still far from the
aim of about -34 ps; the tree and the routed repair recovered the rest.
