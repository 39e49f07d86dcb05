===========================
Betony-PI integration notes
===========================

Betony-PI is one flat hard block, ``betony_pi``, in ASAP7 at 1.475 GHz, with 153,065 cells after synthesis at
``STREAMS`` = 2 (198,429 after layout in the base outline, run 70, and 193,017 in the revised one, run 71, whose
setup is not closed) and 30 SRAM macros. It sits between the host DMA on its west edge and the buffer manager on its east edge. It is
delivered in two outlines built from one netlist. The base outline is ``betony_pi``, and the revised outline,
``betony_pi_revised``, gives the eastern 5% of the base width to the buffer manager. Both outlines were fixed at
RTL freeze, and their sizes are given in Betony-PI floorplan, Sizes and margins. Its behaviour at the ports is
specified in Betony-PI interface, and its implementation in Betony-PI specification.

Clocks
======

The chip provides ``clk`` and ``reg_clk`` on the south edge, at the periods of Betony-PI specification,
Clocking. ``clk`` is shared with the neighbours that drive and take the west, east and north ports. ``reg_clk``
is asynchronous to ``clk`` and needs no phase relation to it. In scan shift the tester drives both clocks, and
their relative phase does not matter because no scan chain crosses between them.

Both clocks must run while either reset is asserted, because both resets are synchronized into both domains on
assertion as well as on release.

Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active low and may be asserted and
released at any time relative to either clock. Each must be held low, with both clocks running, for the minimum
length given in Betony-PI interface, Resets, which also lists what each reset clears. What a reset of one domain
alone does to the other is described in Betony-PI specification, Resets. In ``test_mode`` the reset
synchronizers are bypassed, so the tester drives the resets directly.

A register write that is in flight when either reset asserts is abandoned and may or may not have taken effect.
The register master repeats it after the reset. Every register write but those to ``STATUS`` and ``ERROR_CLEAR`` is
idempotent, and a repeated clear also drops what was flagged or logged between the two writes.

Source rules
============

The chip's sources must keep the rules of Betony-PI interface, Data beats. Breaking them has these effects.

* A beat that breaks rule 1 is dropped as a protocol error.
* Breaking rule 2 can stop the block for good. While every stream holds a stripped sector waiting for its PI,
  only beats of those commands may be sent.
* Breaking rule 3 can deadlock the separate-metadata path or attach metadata to the wrong sector.

A command's setup must precede its first data beat by the cycles that Betony-PI interface, Command setup, gives.
The data source must not hold data back until later metadata has been accepted on ``mdi``. How far metadata may
lead its data at full rate, and before ``mdi_ready`` falls, is given in Betony-PI interface, Separate metadata.
The sinks on ``out``, ``sts`` and ``mdo`` may stall at any time without loss.

Port timing
===========

The chip's logic on each edge gets the external delay of Betony-PI specification, Clocking, Port budgets, in
each direction. The delay counts from the mean arrival of the port's clock at Betony-PI's registers, so the
chip's clock tree must balance a neighbour's port registers against that mean, and any skew between them comes
out of the neighbour's share. The budgets assume a ``BUFx4_ASAP7_75t_L`` driving every input and 5 fF on every
output. The reset pins have no budget against the clocks, since they are synchronized inside.

Floorplan
=========

Pins
----

The pins by edge and layer are given in Betony-PI specification, Floorplan, Pins. In the revised outline the
west, north and south pins keep their coordinates, and the east pins move west with the edge by 5% of the base
width, keeping their order and spacing. North and south pins stay west of the revised east edge in both
outlines.

Keep-out
--------

The process and thermal monitor gets the keep-out described in Betony-PI specification, Floorplan, Keep-out. Its
absolute coordinates, given in Betony-PI floorplan, Sizes and margins, are the same in both outlines. Inside the
keep-out the block places no cells, routes nothing on M1 to M4 and has no power shape below M5. The block reserves
no tracks above M4 for the monitor, and its own signals and power straps may cross the keep-out there.

Power
=====

The block's supply pins are the M9 straps of its M8 and M9 mesh, a VDD and a VSS strap of 1.6 um every 5.4 um.
The chip's grid connects to them at its own pitch, and the block's IR analysis feeds each rail at points on the
M9 straps at that pitch (50 um for each rail is assumed until the chip gives its own). The block holds static IR
drop to 3% of the supply on each rail, measured from those points. The drop of the chip's grid down to them adds
to it, so the chip's own budget for its grid is its total less these 3%. The power assumptions of the analysis
are given in Betony-PI specification, Floorplan, IR drop.

Scan
====

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chain 15 holds the ``reg_clk`` flops,
and chains 0 to 14 share the ``clk`` flops in lengths that differ by at most one. The lengths follow from the flop
count of the netlist, and scan stitching writes every chain's flops in order to a chain list beside the routed
netlist. ``scan_en`` and ``test_mode`` are both 0 in functional operation and both 1 in scan shift, with the port
budgets of Betony-PI specification, Clocking.

Hand-off views
==============

The Makefile builds these views for each outline from its routed database.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Contents
   * - GDS
     - The full layout, merged with the standard cells and the SRAM macros.
   * - LEF
     - The abstract, with pin shapes and layers, routing obstructions, and the keep-out left open on M1 to M4.
       It also gives the position of every pin.
   * - Liberty
     - Timing models of the ports at the SS and FF corners in ``func``. Paths through the SRAMs rest on their
       typical-only views, so their figures are estimates.
   * - Netlist
     - The routed Verilog netlist with the scan chains stitched.
   * - SPEF
     - The parasitics extracted from the routed layout.
   * - SDC
     - The constraints of ``func`` and ``shift`` that sign-off uses.
