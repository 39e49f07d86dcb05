Runs 14 to 16: repair effort, the clock tree and the SRAM clocks
================================================================

Run 13 met placement within 67 ps of the period but lost about 125 ps more at the clock tree, and its routed
and extracted WNS was -174.1 ps. The tree had 620 ps of insertion, built from the library's RVT buffers, and
126 ps of skew between registers, which the tree builder spends on timing unless a bound stops it. The SRAMs
were clocked about 60 ps ahead of the registers' mean. Their inputs, from ``in_tag`` and from registers,
missed, while their read data had 60 to 200 ps in hand.

Trials
------

Each trial of the clock tree started from the placement of run 14 (high repair effort) and ran the tree stage
alone at four threads and normal effort. The figures are after the stage's own repair.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Tree
     - WNS (ps)
     - TNS (ns)
     - Skew (ps)
   * - Library's default buffers (RVT)
     - -190.1
     - -310.9
     - 
   * - SLVT buffers
     - -160.6
     - -177.5
     - 126.4
   * - LVT buffers
     - -168.1
     - -173.3
     - 
   * - SLVT buffers, skew bound 30 ps
     - -90.7
     - -118.1
     - 24.7
   * - SLVT buffers, skew bound 60 ps
     - -80.1
     - -79.1
     - 49.2
   * - Same, with 60 ps of useful skew allowed
     - same tree
     - 
     - 49.2
   * - SLVT, bound 60 ps, SRAM clocks delayed by one to six buffers
     - -60.3
     - -27.5
     - 49.2

With a bound of 30 ps the builder kept back its whole reserve of 45 ps for legalizing and routing and built no
skew at all, so the bound was set to 60 ps. Useful skew found nothing to gain within the 12 ps that the bound
then leaves. Delaying the SRAM clocks paid most, but single RVT buffers at the pins moved some SRAMs by 60 to
80 ps and overshot. The flow's step therefore inserts one SLVT buffer at a time at each SRAM clock pin, keeps it
only while the worse of the SRAM's input and read-data slacks improves, and stops at four:

.. code-block:: text

   SRAM clock u_ingress.u_context.g_bank[1].u_ram.u_macro: 2 delay buffers, write slack 1.2 ps, read slack 1.8 ps
   SRAM clock u_ingress.u_resume.g_bank[0].u_ram_low.u_macro: 4 delay buffers, write slack 13.0 ps, read slack 72.2 ps
   SRAM clocks delayed: 30

Runs
----

Run 14 is the flow on the frozen RTL with high repair effort in every stage, the SLVT tree and the 60 ps bound.
Run 15 adds the SRAM clock delays and has the stage-1 entry data written as one register per entry (the RTL
change after freeze below). Run 16 is run 15 with a hold margin of 3 ps in the repair on the extracted layout,
since that repair's own rerouting had left one SRAM input at -0.12 ps of hold.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 14
     - Run 15
     - Run 16
   * - Placed WNS / TNS
     - -42.0 ps / -19.3 ns
     - -80.6 ps / -14.2 ns
     - as run 15
   * - After the clock tree
     - -64.6 ps / -42.8 ns
     - -62.3 ps / -27.2 ns
     - as run 15
   * - Routed and extracted WNS / TNS
     - -20.4 ps / -1.34 ns
     - -17.6 ps / -0.25 ns
     - -25.4 ps / -0.39 ns
   * - Hold after extraction
     - +6.0 ps
     - -0.1 ps
     - +1.4 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - Cells after layout, SLVT
     - 186,124, 15.5%
     - 192,008, 13.7%
     - 192,092, 13.7%

The clock tree stage takes about 13 minutes at high effort, against 3 at normal, and the flow about 25 minutes
at eight threads. The routed misses of run 16 are all ``in_tag`` into the context and resume SRAM addresses and
into ``in_ready_flop``:

.. code-block:: text

   in_tag[7] (input port) -> u_ingress.u_resume.g_bank[...].u_ram_high.u_macro  -25.41 slack (VIOLATED)
   in_tag[5] (input port) -> u_ingress.u_context.g_bank[0].u_ram.u_macro        -22.90 slack (VIOLATED)

Placement varies from draw to draw
----------------------------------

Runs 14 and 15 synthesize to the same 144,656 cells, and differ only in the names of 1,024 registers. Their
placed worst paths were unlike:

.. code-block:: text

   run 13: u_ingress.command_low[12] -> u_ingress.context_write            -66.81
   run 14: u_ingress.context_row[104] -> u_ingress.s2_sector_stop[12]      -42.02, next -35.95 (in_tag)
   run 15: u_guard_path.u_finish.s9_value[36] -> stream[1].stream_state[2] -80.62, next -68.82

In run 15 the placement repair left a chain of RVT XOR gates on the guard-finishing path. Placed WNS therefore
moves by tens of ps between draws of one netlist. Neither run reached the aim of about -34 ps, which stays listed
as missed with the figure of the layout that lands (run 16, which shares run 15's placement).

RTL change after freeze
-----------------------

Sign-off's RTL check read the two stage-1 entries, ``entry_data[2]``, written under two gated clocks, as a
memory with incompatible write clocks and left it unmapped (``$mem_v2``). The entries are now one register per
generate branch (commit 2235977). Synthesis gives the same cell count, and the testbench the same results: ten
runs pass, and the two eviction runs miss the latency limit as before.
