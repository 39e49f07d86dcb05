Run 6: bank columns on the edges, CI on a clean clone
=====================================================

Run 6 is the flow as CI runs it, from a clean clone of commit 8afb221 with the macros rearranged into bank
columns (contexts on the north edge, the same banks' wide resume macros under them on the south edge, an 83 um
band between them for the tag lookup and the keep-out). Synthesis used the speed goal with SLVT allowed.

.. code-block:: text

   synthesis      139,817 cells, 35,991 registers, estimate -740 ps
   core           336.0 x 210.0 um, sized from the netlist
   placed         WNS -243.0 ps   TNS -238.6 ns
   routed         WNS -236.8 ps   TNS -382.5 ns   hold -3.1 ps   router violations 0
   cells          186,275 after layout, SLVT 14.1%
   flow stage     478 s on 8 threads, synthesis through extraction

The same arrangement had cut global-route overflow on an earlier netlist of the same RTL from 3,498 to 20 with
no hot spot, where the old context column, 168 um tall, had crowded the 512-bit pipeline's wires onto its pin
edge (see the Floorplan study). The setup miss is the RTL's: the front end's stage 2 and 3 decisions and the
context read into decode. Hold is repaired on estimated wires only, which leaves -3.1 ps after extraction. The
routed netlist was proved equal to the RTL. Both misses stand in ``signoff/pending``.
