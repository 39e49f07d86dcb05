Runs 2 to 5: first placement, clock tree and routing
====================================================

Run 2. At the plan's core of 293 x 183 um the netlist of run 1 did not place. Global placement stopped with
GPL-0301 at 132% (30,932 um2 of cells against 23,420 um2 of free rows). The outline was therefore made to size
itself from the netlist until RTL freeze: the revised outline starts at 64% and the base outline is 5% of the
die width wider, at about 58%. At 80,000 cells this gives back the plan's 293 x 183 um.

Run 3. On a trial core of 356 x 222 um, placement reached -456.7 ps at SS and the clock tree -464 ps with hold
at +0.8 ps. Detailed routing left 105 violations, 77 of them shorts on M6, all in the 5.4 um channel between the
contexts' pins and the expansion buffer's pins, where about 1,570 pins meet:

.. code-block:: text

   more nets than tracks at x 264-265 um, y 90-118 um
   RCX-0577: 133 faults, extraction refused

The channels were widened to 10.8 um between the context columns and 16.2 um between the contexts and the
expansion buffer, with 5.4 um kept between resume pairs.

Run 4. With the wider channels the same netlist routed with no violations (detailed routing 127 s), with 374
overflow before detailed routing, -466 ps setup and -0.87 ps hold after extraction. The route stage repairs hold
on estimated wires only, which leaves that small miss.

Run 5. ``make flow`` in the repository at STREAMS = 8 sized the core to 352.5 x 220.3 um (58.5% on the
scan-swapped netlist) and routed with no router violations. The clock tree has 377.5 to 411.0 ps of insertion
delay and 33.6 ps of skew at the registers, and hold repair added 17,160 buffers, mostly on scan paths from
a flop's inverted output to the next scan input.

.. code-block:: text

   placed   WNS -419.2 ps   TNS -819.4 ns
   routed   WNS -456.7 ps   TNS -1,256.7 ns   hold +1.56 ps   router violations 0
   early sign-off on placed.def: SIGNOFF PARTIAL (lock, placement, exceptions, constrained, sdc pass)

The setup miss is the RTL's, as synthesis already showed, and is worked in the RTL. The floorplan check passed
every rule on this layout.
