Runs
====

Each row is one run of the flow that decided something. Slacks are at the slow corner (SS) for setup and the
fast corner (FF) for hold, with the constraints of the ``func`` mode. Overflow is the global router's before
detailed routing. Area is the standard-cell area from the placed database. Runs 1 to 5 used the RTL as it was
being integrated, before the testbench passed, so their netlists differ from one another; the RTL state of each
is named in its record.

.. list-table::
   :header-rows: 1
   :widths: 6 16 10 14 10 12 10 8 8 12

   * - Run
     - RTL, STREAMS
     - Cells
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Core (um)
   * - 1
     - integration snapshot, 8 and 4
     - 157,722 / 146,369
     - synthesis
     - -579 / -590 (estimate)
     - 
     - 
     - 
     - 
     - 
   * - 2
     - same, 4
     - 146,369
     - global placement, failed
     - 
     - 
     - 
     - 
     - 
     - 293 x 183
   * - 3
     - same, 4
     - 162,097 placed
     - detailed routing, 105 violations
     - -464 (after tree)
     - -711.8 (placed)
     - +0.8
     - 749
     - 105
     - 356 x 222
   * - 4
     - same, 4
     - 
     - routed
     - -466
     - 
     - -0.87
     - 374
     - 0
     - 356 x 222
   * - 5
     - commit a0042c4 plus leaf-unit edits, 8
     - 157,722 synthesized, 175,077 placed
     - routed
     - -456.7
     - -1,256.7
     - +1.56
     - 1,112
     - 0
     - 352.5 x 220.3
   * - 6
     - commit 8afb221, 8
     - 139,817 synthesized, 186,275 routed
     - routed and extracted
     - -236.8
     - -382.5
     - -3.1
     - 
     - 0
     - 336.0 x 210.0
   * - 7
     - commit 8654790, 8
     - 145,969 synthesized, 186,275 routed
     - routed and extracted
     - -236.8
     - -382.5
     - -3.1
     - 
     - 0
     - 336.0 x 210.0
   * - 8
     - commit 8357174, 2
     - 130,373 synthesized, 169,878 routed
     - routed and extracted
     - -212.3
     - -247.8
     - -2.0
     - 963
     - 156
     - 326.0 x 203.8
   * - 9
     - commit 7f09c65, 2
     - 130,373 synthesized, 168,112 routed
     - repaired on the extracted layout
     - -255.5
     - -332.8
     - -0.1
     - 347
     - 52
     - 326.0 x 203.8
   * - 10
     - commit b196d91, 2
     - 140,163 synthesized, 186,681 routed
     - repaired on the extracted layout
     - -145.3
     - -177.7
     - +1.1
     - 
     - 0
     - 335.9 x 210.0
   * - 11
     - run 10 with SRAM clocks on the register tree
     - 140,163 synthesized, 186,338 routed
     - repaired on the extracted layout
     - -163.1
     - -173.3
     - +0.4
     - 
     - 0
     - 335.9 x 210.0
   * - 12
     - commit d4bc0da less the last constraint change, 2
     - 144,656 synthesized, 196,051 routed
     - repaired on the extracted layout
     - -180.2
     - -244.8
     - +0.9
     - 
     - 0
     - 341.7 x 213.6
   * - 13
     - commit d4bc0da, 2 (RTL freeze)
     - 144,656 synthesized, 196,176 routed
     - repaired on the extracted layout
     - -174.1
     - -206.0
     - +1.5
     - 
     - 0
     - 341.7 x 213.6
   * - 14
     - commit d4bc0da, 2; high repair effort, SLVT tree with a 60 ps skew bound
     - 144,656 synthesized, 186,124 routed
     - repaired on the extracted layout
     - -20.4
     - -1.34
     - +6.0
     - 
     - 0
     - 341.7 x 213.6
   * - 15
     - commit 2235977, 2; SRAM clocks delayed
     - 144,656 synthesized, 192,008 routed
     - repaired on the extracted layout
     - -17.6
     - -0.25
     - -0.1
     - 
     - 0
     - 341.7 x 213.6
   * - 16
     - commit 2235977, 2; 3 ps hold margin in the last repair
     - 144,656 synthesized, 192,092 routed
     - repaired on the extracted layout
     - -25.4
     - -0.39
     - +1.4
     - 
     - 0
     - 341.7 x 213.6
   * - 17
     - commit 2235977, 2; M8 and M9 every 5.4 um, SRAM grid halo 0.54 um
     - 144,656 synthesized, 194,981 routed
     - repaired on the extracted layout
     - -33.1
     - -3.11
     - +1.9
     - 
     - 0
     - 341.7 x 213.6
   * - 18
     - commit 9ae7e94, 2; grid of run 17, routed repair
     - 145,598 synthesized, 190,471 routed
     - repaired on the extracted layout
     - -15.5
     - -0.20
     - +2.2
     - 
     - 0
     - 341.7 x 213.6
   * - 19
     - commit 9ae7e94, 2; repair priced at 10% of area for 1% of period
     - 145,598 synthesized, 177,585 placed
     - placement
     - -60.7
     - -21.7
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 20
     - commit 769cad9, 2; price of run 19
     - 147,633 synthesized, 178,722 placed
     - placement
     - -41.6
     - -6.75
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 21
     - commit a2636e1, 2; runs 18 and 20 with the in-flight eviction
     - 153,203 synthesized, 200,302 after layout
     - routed, repaired, extracted
     - -28.1 (placed -118.7)
     - -1.41 (placed -105.1)
     - +0.9
     - 
     - 0
     - 341.7 x 213.6
   * - 22
     - commit 5e8c602, 2; egress output gates, extraction (R25 and later not in)
     - 151,461 synthesized
     - placement
     - -178.4
     - -86.1
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 23
     - commit 472da3c, 2; latency fixes R22, R24, R25, R26
     - 151,144 synthesized, 201,131 after layout
     - routed, repaired, extracted
     - -150.7 (placed -173.4)
     - -71.3 (placed -76.1)
     - +2.0
     - 
     - 0
     - 341.7 x 213.6
   * - 24
     - commit 07e8201, 2; run 23 with the egress selects
     - 
     - placement (stopped at the tree)
     - -219.2
     - -109.0
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 25
     - commit 9caf0f1, 2; run 24 with the port buffers held (CI)
     - 149,403 synthesized, 195,613 after layout
     - routed, repaired, extracted
     - -136.5 (placed -227.8)
     - -66.4 (placed -108.2)
     - +2.9
     - 
     - 0
     - 341.7 x 213.6
   * - 26
     - commit da5420c, 2; context decode in front of the row register
     - 
     - placement
     - -192.9
     - -70.6
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 27
     - commit 826e1e8, 2; format entry registered beside the row
     - 
     - placement
     - -173.9
     - -73.5
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 28
     - commit 302be40, 2; entries after the edge ahead of the row's select
     - 
     - placement
     - -144.3
     - -58.4
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 29
     - commit dc48abc, 2; format terms in the capture cycle
     - 148,960 synthesized
     - placement
     - -126.8
     - -41.3
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 30
     - commit 893fa31, 2; run 29 with position, guard and accumulator retiming
     - 
     - placement
     - -140.6
     - -74.4
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 31
     - commit a7cbc3b, 2; run 30 with look-ahead, banks, egress, buffers and log retiming
     - 
     - placement
     - -145.9
     - -41.9
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 32
     - commit a70ab1e, 2; run 31 with the fixes of R28 to R30
     - 149,355 synthesized
     - placement
     - -130.5
     - -24.1
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 33
     - commit 54fe6ac, 2; run 32 (CI)
     - 149,355 synthesized, 197,780 after layout
     - routed, repaired, extracted
     - -71.6 (placed -130.5)
     - -11.4 (placed -24.1)
     - +3.1
     - 
     - 0
     - 341.7 x 213.6
   * - 34
     - commit 01757af, 2; run 33 less the guard-finish change (CI)
     - 153,310 synthesized, 200,650 after layout
     - routed, repaired, extracted
     - -96.2 (placed -155.5)
     - -16.7 (placed -59.3)
     - +1.2
     - 
     - 0
     - 341.7 x 213.6
   * - 35
     - commit 01757af, 2; run 34's routed layout, repair and final timing again with the constraints read after extraction
     - 200,751 after layout
     - routed, repaired, extracted
     - -96.2
     - -15.0
     - +1.2
     - 
     - 0
     - 341.7 x 213.6
   * - 36
     - commit 1765155, 2, with the port-queue and guard-path retiming (branches)
     - 154,211 synthesized
     - placement
     - -186.7
     - -87.5
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 37
     - run 36 with the context-row retiming (branch)
     - 
     - placement
     - -140.7
     - -75.2
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 38
     - commit 1765155, 2, with the context-row and stream-bookkeeping retiming (landed)
     - 150,583 synthesized
     - placement
     - -96.8
     - -20.3
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 39
     - run 38 with the guard-path retiming (branch)
     - 150,858 synthesized
     - placement
     - -115.1
     - -32.1
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 40
     - run 38 with the port-queue and guard-path retiming (branch)
     - 150,859 synthesized
     - placement
     - -68.6
     - -20.7
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 41
     - run 38 with the port queues and the guard path's stage-7 product (branch)
     - 156,383 synthesized
     - placement
     - -73.1
     - -3.5
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 42
     - run 38 with the port-queue retiming (branch)
     - 156,242 synthesized
     - placement
     - -94.1
     - -19.4
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 43
     - run 38 with the status queue and outgoing metadata buffer (branch)
     - 150,213 synthesized
     - placement
     - -113.9
     - -28.9
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 44
     - run 38 with the outgoing metadata buffer (branch)
     - 155,685 synthesized
     - placement
     - -127.0
     - -29.3
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 45
     - commit 2df4e04, 2; run 38 with the flow's port reference and the testbench phases (CI)
     - 150,583 synthesized, 197,899 after layout
     - routed, repaired, extracted
     - -39.6 (placed -96.8)
     - -24.6 (placed -20.3)
     - +0.7
     - 
     - 0
     - 341.7 x 213.6
   * - 46
     - commit 4104b78, 2; the port defects of review cases R32 to R36 and the restored assertions
     - 151,071 synthesized
     - placed
     - -207.1
     - -44.9
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 47
     - commit 8c6b97d, 2; run 46 with the setup write's deferral registered
     - 151,275 synthesized
     - placed
     - -74.7
     - -15.1
     - 
     - 
     - 
     - 341.7 x 213.6
   * - 48
     - commit 2a86e1d, 2; run 47 with one-beat commands in the setup check (CI)
     - 151,432 synthesized, 196,018 after layout
     - routed, repaired, extracted
     - -29.5 (placed -122.4)
     - -3.0 (placed -32.7)
     - +1.5
     - 
     - 0
     - 341.7 x 213.6
   * - 49
     - commit 2a86e1d, 2; run 48 with delay buffers at clock gate clock pins at the tree stage
     - 151,432 synthesized, 203,512 after layout
     - routed, repaired, extracted
     - -19.4 (placed -122.4)
     - -0.45 (placed -32.7)
     - +1.7
     - 
     - 0
     - 341.7 x 213.6
   * - 50
     - same, 2; run 49 with the SRAM clock delay counting the hold repair's cost
     - 151,432 synthesized, 199,484 after layout
     - routed, repaired, extracted
     - -23.4
     - -1.04
     - +3.3
     - 
     - 0
     - 341.7 x 213.6
   * - 51
     - same, 2; run 49 with the handshake, end and tag pins at the middle of the west and east edges
     - 151,432 synthesized, 200,767 after layout
     - routed, repaired, extracted
     - -6.3 (placed -53.4)
     - -0.01 (placed -8.6)
     - +1.4
     - 
     - 0
     - 341.7 x 213.6
   * - 52
     - same, 2; run 48 with the clock gate delay buffers at global route
     - 151,432 synthesized, 198,285 after layout
     - routed, repaired, extracted
     - -8.8 (placed -122.4)
     - -0.04
     - +3.7
     - 
     - 0
     - 341.7 x 213.6
   * - 53
     - same, 2; run 52 with the pins at the middle
     - 151,432 synthesized, 195,022 after layout
     - routed, repaired, extracted
     - +0.4 (placed -53.4)
     - 0
     - -22.7
     - 
     - 0
     - 341.7 x 213.6
   * - 54
     - same, 2; run 53 with the SRAM clock delay counting the hold repair's cost
     - 151,432 synthesized, 190,141 after layout
     - routed, repaired, extracted
     - +2.0
     - 0
     - -18.1
     - 
     - 0
     - 341.7 x 213.6
   * - 55
     - same, 2; run 54 with 20 ps of hold in hand, single-pin hold buffers and flavour swaps
     - 151,432 synthesized, 191,403 after layout
     - routed, repaired, extracted
     - +2.1 (placed -53.4)
     - 0 (placed -8.6)
     - +1.3
     - 
     - 0
     - 341.7 x 213.6
   * - 56
     - same, 2; run 55 with a cost ratio of 2.6 and 30 ps in hand, swaps to 0 ps
     - 151,432 synthesized, 189,515 after layout
     - routed, repaired, extracted
     - +0.8
     - 0
     - +0.9
     - 
     - 0
     - 341.7 x 213.6
   * - 57
     - commit 6a6f75e, 2; run 55 as the CI flow, at eight threads, byte for byte the same DEF and netlist
     - 151,432 synthesized, 191,403 after layout
     - routed, repaired, extracted
     - +2.1 (placed -53.4)
     - 0 (placed -8.6)
     - +1.3
     - 
     - 0
     - 341.7 x 213.6
   * - 58
     - same, 2; run 57's flow in the revised outline
     - 151,432 synthesized, 188,415 after layout
     - routed, repaired, extracted
     - +3.1 (placed -80.5)
     - 0 (placed -6.1)
     - +3.6
     - 
     - 0
     - 324.4 x 213.6
   * - 59
     - commit f09cfeb, 2; the format check alone, run 57's flow
     - 150,824 synthesized, 193,940 after layout
     - routed, repaired, extracted
     - -16.8 (placed -141.7)
     - -0.19 (placed -33.7)
     - +3.7
     - 
     - 0
     - 341.7 x 213.6
   * - 60
     - commit 6622e57, 2; the format check, restores and victims, swaps of the end cell
     - 151,297 synthesized, 187,315 after layout
     - routed, repaired, extracted
     - -10.2 (placed -93.2)
     - -0.02 (placed -10.6)
     - +3.8
     - 
     - 0
     - 341.7 x 213.6
   * - 61
     - commit 5c5fc2d, 2; run 60 with delay buffers at late registers' clock pins
     - 151,297 synthesized, 184,683 after layout
     - routed, repaired, extracted
     - +3.3 (placed -93.2)
     - 0 (placed -10.6)
     - +6.1
     - 
     - 0
     - 341.7 x 213.6
   * - 62
     - commit a08b539, 2; all of the round, run 61's flow
     - 157,234 synthesized, 193,344 after layout
     - routed, repaired, extracted
     - +3.8 (placed -53.6)
     - 0 (placed -6.0)
     - +6.1
     - 
     - 0
     - 341.7 x 213.6
   * - 63
     - same, 2; run 62's flow in the revised outline
     - 157,234 synthesized, 194,682 after layout
     - routed, repaired, extracted
     - +0.3 (placed -58.6)
     - 0 (placed -2.7)
     - +3.8
     - 
     - 0
     - 324.4 x 213.6
   * - 64
     - same, 2; run 63 built again from commit aeada35 on a new machine
     - 157,234 synthesized, 194,682 after layout
     - routed, repaired, extracted
     - +0.3 (placed -58.6)
     - 0 (placed -2.7)
     - +3.8
     - 
     - 0
     - 324.4 x 213.6
   * - 65
     - same, 2; commit 42e725f, registers on port paths kept within the port skew bound
     - 157,234 synthesized, 194,880 after layout
     - routed, repaired, extracted
     - +1.0 (placed -58.6)
     - 0 (placed -2.7)
     - +5.2
     - 
     - 0
     - 324.4 x 213.6
   * - 66
     - the round before its last two changes, 2
     - 152,735 synthesized, 198,160 after layout
     - routed, repaired, extracted
     - +1.0 (placed -53.4)
     - 0 (placed -7.2)
     - +4.9
     - 
     - 0
     - 341.7 x 213.6
   * - 67
     - run 66 in the revised outline
     - 152,735 synthesized, 192,233 after layout
     - routed, repaired, extracted
     - +1.3 (placed -75.6)
     - 0 (placed -7.3)
     - +3.1
     - 
     - 0
     - 324.4 x 213.6
   * - 68
     - the round before its last change, 2
     - 152,452 synthesized, 196,887 after layout
     - routed, repaired, extracted
     - +3.1 (placed -68.3)
     - 0 (placed -8.2)
     - +3.0
     - 
     - 0
     - 341.7 x 213.6
   * - 69
     - run 68 in the revised outline
     - 152,452 synthesized, 194,614 after layout
     - routed, repaired, extracted
     - +1.9 (placed -52.0)
     - 0 (placed -3.8)
     - +0.9
     - 
     - 0
     - 324.4 x 213.6
   * - 70
     - commit 090cc03, 2
     - 153,065 synthesized, 198,429 after layout
     - routed, repaired, extracted
     - +4.7 (placed -71.3)
     - 0 (placed -11.0)
     - +6.1
     - 
     - 0
     - 341.7 x 213.6
   * - 71
     - run 70 in the revised outline
     - 153,065 synthesized, 193,017 after layout
     - routed, repaired, extracted
     - -21.6 (placed -169.0)
     - -1.32 (placed -43.7)
     - +3.9
     - 
     - 0
     - 324.4 x 213.6

Records
-------

- ``001-first-synthesis.rst``: run 1
- ``002-first-placement.rst``: runs 2 to 5
- ``003-bank-columns.rst``: run 6
- ``004-two-streams.rst``: runs 7 to 9
- ``005-pipeline-timing.rst``: runs 10 and 11
- ``006-first-signoff.rst``: the first full sign-off run, on run 8's layout
- ``007-rtl-freeze.rst``: runs 12 and 13, RTL freeze
- ``008-clock-tree.rst``: runs 14 to 16, repair effort, the clock tree and the SRAM clocks
- ``009-signoff-run16.rst``: the full sign-off run on run 16's layout
- ``010-power-grid-and-eco.rst``: runs 17 and 18, the power grid, the routed repair and the register acknowledge
- ``011-signoff-run18.rst``: the full sign-off run on run 18's layout
- ``012-placed-timing.rst``: runs 19 and 20, placed timing, the repair's price and the egress queue
- ``013-in-flight-eviction.rst``: run 21, the in-flight eviction and the integration of runs 19 and 20
- ``014-latency-fixes.rst``: runs 22 to 25, the latency fixes, coverage and mutants, and their timing cost
- ``015-signoff-run21.rst``: the full sign-off run on run 21's layout
- ``016-partial-sectors-and-restores.rst``: RTL bench runs, partial sectors, restore marking and restore waits (no layout)
- ``017-retiming.rst``: runs 26 to 34, retiming the paths of the latency fixes
- ``018-signoff-run25.rst``: the full sign-off run on run 25's layout, and sign-off's slack on run 33
- ``019-signoff-run34.rst``: the full sign-off run on run 34's layout
- ``020-retiming-round-two.rst``: runs 35 to 45, the second retiming round, the flow's port reference and the utilization bound
- ``021-port-defects.rst``: runs 46 to 48, the port defects of review cases R32 to R36, the utilization over its bound, and the sign-off of run 48
- ``022-port-pins-and-gate-clocks.rst``: runs 49 to 58, the port pins at the middle of their edges, delayed clock
  gates, hold at the resume macros, the first revised layout and the sign-off of run 57
- ``023-format-check-restores-and-gaps.rst``: runs 59 to 63, the format check, restores, victims and ingress
  gaps, swaps of the end cell, delay buffers at late registers' clock pins, and the first sign-off checks of runs
  62 and 63
- ``024-signoff-runs-62-and-63.rst``: the full sign-off runs on runs 62 and 64 (run 63 built again), the phases
  for the mutants that survived them, and run 65, which keeps registers on port paths within the port skew bound,
  with its full sign-off run
- ``025-format-check-metadata-waits-and-skid-reads.rst``: runs 66 to 71, the format check of protocol-error last
  beats, the input hold during metadata waits, the skid register's reads, and the sign-off of run 70
