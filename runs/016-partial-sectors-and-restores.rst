Partial sectors and restores
============================

Testbench runs with seeds that the committed runs do not use found three faults in the RTL of commit 302be40
and one limit that stays open. No layout was run. Every figure below is from the RTL in Verilator, with the
testbench's own checks.

Faults and fixes
----------------

A command that ends inside a sector after its covered bytes must still have its PI inserted, checked or
removed as far as its bytes go (Betony-PI interface, Sector layout in the byte stream). The beat layout turned
all three off in a last beat that ends inside a sector. ``+test=errors +seed=5`` stripped a 512+64 command whose
last beat held 6 bytes of its partial sector's PI and failed with ``out beat of 29 bytes at 1088 runs past the
1111 output bytes``. Seeds 51, 56 and 77 failed the same way and seed 62 lost an inserted PI. Commit 82d9138
removes the term, and the length error's log event now carries the partial sector's check results (review case
R28).

A restore taken before its rows are registered writes its stream's context at the end of its stage-2 cycle. In
that cycle a last beat of the same command on the pins was judged from the stream's previous context and not
marked, so its extra output beat was paid only after stage 3 had counted it. Commit 13f96b9 counts the stream
as loading in that cycle (review case R29).

A forwarded restore was held back from the early take in every cycle after an eviction. A restore whose context
read lost its bank to a setup write, in the cycle of the eviction that it had started from the pins, therefore
waited a second cycle, and its beat left 13 cycles after its transfer. Commit f170bff holds back only a restore
forwarded from the entry of the previous cycle's eviction (review case R30).

.. list-table:: Before and after, RTL bench
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - 302be40
     - f170bff
   * - ``+test=errors``, seeds 1 to 100
     - 5 fail on output (5, 51, 56, 62, 77)
     - all pass
   * - ``+test=eviction``, seeds 1 to 40
     - 8 fail on latency (7, 10, 12, 16, 19, 24, 28, 38), 13 to 16 cycles
     - 2 fail on latency (10 at 16 cycles, 28 at 13)
   * - unmarked extra output beats, eviction seeds 2, 7, 10
     - 1, 2, 1
     - none
   * - committed runs (``+test=eviction +seed=7`` in place of seed 2)
     - the new phase of ``+test=errors`` and eviction seed 7 fail
     - all pass, workload 0.9965 and 0.9967 beats per cycle as before

The unmarked extra beats were counted by a probe of the stage-2 extra-beat count outside the testbench, since
the ports show them only through the latency limit. The new last phase of ``+test=errors`` fails on the RTL of
302be40 (``out beat of 27 bytes at 512 runs past the 531 output bytes``), and its log check fails on the new RTL
without the log change (bits 01000 logged where 01001 is expected).

Open
----

Eviction seed 10 misses by 4 cycles (review case R31). A restored separate-layout sector's last data beat found
its words still in the incoming buffer's macro, after two sector ends in the three cycles before had emptied
the flop queue, and waited for the macro to return them one a cycle. Eviction seed 28 is the listed case of
review case R24 in which a restored last beat arrives behind a beat that took the last free stream. Both are in
the testbench README, Limits.

Timing was not run. R28 removes a term from three stage-3 conditions and adds a select at stage 11, R29 adds an
OR of registered flags to the look-ahead ahead of the late pin inputs, and R30 replaces the eviction flag in the
early-restore condition by a one-hot register of the same depth. None adds logic behind a pin or behind the
stage-2 decision.
