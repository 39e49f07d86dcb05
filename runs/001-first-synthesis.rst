Run 1: first synthesis at full size
===================================

The first synthesis of the whole RTL, with every unit and all 30 macros, used the slow-corner LVT and RVT
libraries, kept every register under its own name and polarity, and took the ``func`` constraints. It was made
on the RTL as it stood during integration, before the testbench passed.

.. list-table::
   :header-rows: 1

   * - STREAMS
     - Cells
     - Registers
     - Area (um2, with 27,291 of SRAM)
     - Worst slack by the synthesis estimate (ps)
   * - 8
     - 157,722
     - 43,803
     - 52,619
     - -579
   * - 4
     - 146,369
     - 40,191
     - 50,543
     - -590

The count is about twice the plan's 80,000, and ``STREAMS`` moves it by only about 2,800 cells a stream. The
registers sit mostly outside the streams:

.. code-block:: text

   u_realign.u_carry          4,612   metadata and descriptor carried from stage 3 to 10
   u_ingress                  3,166   input, skid and stage registers
   u_ingress.u_commands       2,061   the 2,048-bit command state
   u_mdi_buffer, u_mdo_buffer 2 x 2,816 tags of the SRAM overflow words, 2 x 2,400 flop queues
   u_egress.g_side            2,560   side fields of the expansion buffer
   u_realign.stream           2,204   residues at STREAMS = 4

Every register costs about 2.5 cells here. The ASAP7 scan flops have only an inverted output, so each
register that keeps its polarity takes an inverter, and 20,111 AO32 cells serve as enable multiplexers where
no clock gate covers the register group. The worst path ran from the front end's stream select
(``u_ingress.s2_stream``) to its gap counter (``u_ingress.owed``).

Decisions. The planned size is corrected in the specification from these figures. The units with the most
registers were given area work that keeps their function: a run-length tag queue for the metadata SRAM
overflow, 16-word flop queues, and clock gates in place of enable multiplexers. The front end's stage 2 and 3
logic was restructured for timing.
