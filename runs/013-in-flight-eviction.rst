In-flight eviction
==================

Both eviction runs of the testbench failed the latency limit: a new command's first beat, or a restore, found
every stream with beats in the pipeline and waited in stage 1 for one to drain, up to 10 cycles (review case
R20). The victim no longer has to be drained. The flush descriptor enters the pipeline behind the victim's last
beat and saves the stream's guard state at stage 7, its PI comparison state at stage 9 and its error summary at
stage 11, each into one of eight entries. The resume row is written in the cycle after stage 11, with
``in_ready`` held low for that cycle. A restore that arrives before the write takes the sector offset and
sectors done from the pending entry at stage 2, and the saved state at the stage where it would have used the
row. A stream whose last beat leaves a held beat or a pending sector end is not a victim.

Results of the RTL testbench (Verilator, commit of this record's merge, the runs of ``design.json``):

.. list-table::
   :header-rows: 1

   * - Run
     - Before, beats over 12 cycles (worst)
     - After
   * - ``+test=eviction +seed=1``
     - 1,118 (22)
     - 5 (13)
   * - ``+test=eviction +seed=2``
     - 927 (23)
     - 3 (13)

Every other run gives the same figures as before, and the workload runs keep 0.9965 and 0.9970 beats per
cycle. Data, flags, status and the log match the model in both eviction runs.

The eight beats left are restored last beats that make two output beats (an inserted PI after the flush has
emptied the residue). A restore waits one cycle in stage 1 for its registered rows, so its second output beat
leaves after 13 cycles (review case R24). The rows would have to be used in the cycle they are read, within the
context-read budget of the specification, to remove it.

Synthesis of the change alone gave 153,784 cells against 145,598 (the saved states, eight entries of 64 bits at
two stages, and their selects), with the synthesis estimate of the clock missed by 98 ps at the egress output
(run 18: 71 ps). The coverage and mutants checks still cannot run, since the eviction runs fail.

Run 21 is the flow of the merged commit a2636e1 (this change with the placement changes of run 20 and a routed
repair hold margin of 6 ps), as CI builds it at eight threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ns)
     - Hold (ps)
   * - placed
     - -118.7
     - -105.1
     -
   * - clock tree
     - -98.0
     - -73.2
     - -0.03
   * - routed, repaired, extracted
     - -28.1
     - -1.41
     - +0.9

The placed misses run from the stage-1 command state lookup (``entry_low``) through the stage-2 decision into
the stream table's ``fresh`` and ``valid`` flags and the incoming metadata counts (-118.7 ps), where the
pending-entry lookup now gates a restore, and from ``out_ready`` into the egress output registers (-109.8 ps),
which run 20 placed at -18.5 ps. The routed repair ended at +0.9 ps of hold, short of its 6 ps margin, so the gap
to sign-off's extraction that the margin was meant to cover is not closed. Run 21 had no full sign-off run.

::

    cells 200302
    slvt_percent 21.71
    setup_wns_ps -28.1
    setup_tns_ps -1408.2
    hold_wns_ps 0.9
    router_violations 0
