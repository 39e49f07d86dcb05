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
