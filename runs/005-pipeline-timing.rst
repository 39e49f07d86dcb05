Runs 10 and 11: front-end and back-end timing work, SRAM clocks on the register tree
====================================================================================

Run 10 is the flow on commit b196d91, which holds the front end's and the back end's timing and latency changes.
The testbench passes ten of its twelve runs, and the two eviction runs miss only the latency limit.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 9
     - Run 10
     - Run 11
   * - Synthesized cells (registers)
     - 130,373 (30,605)
     - 140,163 (34,468)
     - 140,163 (34,468)
   * - Placed WNS / TNS
     - -213.0 ps / -182.6 ns
     - -169.1 ps / -70.2 ns
     - same placement
   * - After the clock tree
     - -292.7 ps
     - -193.8 ps
     - -190.7 ps
   * - Hold buffers of the tree stage
     - 9,601
     - 14,019
     - 15,137
   * - Router violations after the repair stage
     - 52
     - 0
     - 0
   * - Routed and extracted WNS / TNS
     - -255.5 ps / -332.8 ns
     - -145.3 ps / -177.7 ns
     - -163.1 ps / -173.3 ns
   * - Hold after extraction
     - -0.1 ps
     - +1.1 ps
     - +0.4 ps
   * - Cells after layout
     - 168,112
     - 186,681
     - 186,338

What changed in the RTL
-----------------------

The front end reads every context and resume bank that no setup or eviction writes whenever a beat may arrive,
so the tag from the pins reaches only the address multiplexer. Stage 1 holds its fields in two entries written in
turn, and the tag match and command-state lookup run for both with the entry chosen last. Registers behind large
clock gates whose enables came late moved to flop enables, credits are formed for both outcomes of the stage-2
decision, and the PI positions, sector stop and beat context are registered at stage 2.

The back end registers the masked beat twice for the guard trees and reduces stage 5 per quarter beat, moves the
fold product to stage 7, and gives egress an output queue whose room does not wait for ``out_ready``, so the port
no longer reaches clock-gate enables, pointers or the expansion SRAM's address. The outgoing metadata queue grew
from 16 to 32 words, which removed the latency misses of the 4,096 + 64 separate format. ``out_first``,
``out_last`` and ``out_error`` are reset, which the four-state reset check had found unknown.

The extra registers (second masked copy, quarter partials, queue entries, metadata words) add 9,800 cells.

Run 10's worst paths after extraction
-------------------------------------

.. code-block:: text

   -145.29    6 flop u_mdi_buffer.count_plus_one
   -140.47    1 flop u_ingress.egress_room
   -135.89    7 flop u_ingress.words_ahead
   -124.36  311 flop u_guard_path.u_tail_tree
   -124.31   64 flop u_guard_path.s7_value
   -112.05 1865 flop u_egress.queue_beat
    -88.83   65 sram u_ingress.u_context
    -74.88  127 sram u_ingress.u_resume

Run 11: SRAM clocks on the register tree
----------------------------------------

The tree builder clocks the SRAMs 90 to 140 ps ahead of the registers, while the context and resume SRAMs' outputs
had 200 to 300 ps of slack and their inputs missed. Run 11 took the 24 context and resume macros' clock pins off
the tree before it was built and hung each on the nearest leaf net of the register tree. The tree's skew fell
from 140 to 24 ps, but hold repair at the tree added 1,118 more buffers than in run 10, and the routed worst
slack was 18 ps worse for 4 ns less TNS. The change was not kept.
