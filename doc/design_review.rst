=======================
Betony-PI design review
=======================

The plan of Betony-PI was reviewed before design work by working concrete cases through it: area and pins
against the floorplan, budgets across boundaries and corners, the clock and power plans, and the design's own
hazards. Each row is a failing case that the review showed, with the fix that the design took and the test or
run that covers it. R1 to R14 are the findings on the plan, R15 to R19 were found when the ports and the
pipeline stages were specified, and R20 on in tests and runs of the layout. A test named ``+test=NAME`` is a run
of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 36 9 33 22

   * - Case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1. A 512+8 extended command in generate pauses after 57 beats and is evicted. Its 56-byte residue,
       pending PI bytes and error summary do not fit the resume row, so its output comes out short or its status
       misses an error.
     - serious
     - The residue leaves as a short beat, with ``out_end`` valid on every beat. The error summary is packed
       into the resume row. A stream with a held beat is never evicted.
     - ``+test=eviction``
   * - R2. In check and strip, a sector's last output beat leaves before the later beat that carries its PI is
       checked, so its error flag has nowhere to go.
     - serious
     - A hold slot in each stream keeps that beat until the check. Its latency counts from the beat that
       completes the PI. The source may not pause between a stripped sector's data and its PI.
     - ``+test=errors`` and the source-rule assertion
   * - R3. With ``mdo_ready`` or ``sts_ready`` low the outgoing metadata or the status words overflow, and a
       check has nothing to compare when ``mdi`` lags.
     - serious
     - Ingress credits cover both queues. A sector's last data beat waits at ingress for its metadata, and the
       source rules bound the lead and lag.
     - ``+test=stalls``
   * - R4. 512+64 separate at full rate needs a write and a read of each single-port metadata macro in every
       cycle, which halves throughput.
     - serious
     - Flop queues carry metadata that moves in step with its data, and the macro holds only the overflow.
     - ``+test=workload``
   * - R5. After ``out_ready`` is low for 4 cycles, one beat in and one out per cycle never drains the
       expansion buffer, and every later beat takes 16 cycles or more.
     - serious
     - After a stall ingress leaves gaps until the expansion buffer is empty.
     - ``+test=stalls``
   * - R6. At a core reset the stage enables drop, so flops behind clock gates never see their synchronous
       reset and keep stale or unknown values.
     - serious
     - The gate wrapper ORs the reset into the enable, and the minimum reset length counts the gate's latch.
     - Four-state reset simulation, reset runs
   * - R7. An ``rst_n`` pulse shorter than a ``reg_clk`` period during a register write is never seen by the
       ``reg_clk`` half, so the write repeats or stale data is acknowledged.
     - serious
     - Each reset is synchronized into both domains and clears both halves of the handshake. The minimum
       length is 20 ns.
     - Reset runs
   * - R8. A beat with ``in_first`` = 0 for a tag that was never started restores an unwritten resume row, and
       after a core reset leftover beats restore stale state.
     - serious
     - A 2,048-bit command state cleared by ``rst_n`` marks open tags. Such beats, and a start on an open tag,
       are consumed, flagged and logged as protocol errors.
     - ``+test=protocol``, reset runs
   * - R9. The first floorplan did not fit. Its centre band was 96% full, a resume block left 1.6 um beside the
       keep-out, and the south macro row used the whole edge.
     - serious
     - A floorplan study with a region table at about 70% or less, interior macro groups, a south pin window
       and no macro within the eastern 5% and 5 um.
     - First placement, floorplan check
   * - R10. ``in_end[5:0]`` cannot express a last beat of 64 bytes.
     - minor
     - The value 0 stands for 64, on input and output.
     - ``+test=formats``
   * - R11. A keep-out placed by query at a third of the width moves 5 um in the revised outline.
     - minor
     - Absolute coordinates from the base outline, used by both.
     - Floorplan check, both outlines
   * - R12. The first-error log can record a later sector's tag error ahead of an earlier sector's guard error.
     - minor
     - The log is written at stage 11, in port order.
     - ``+test=errors``
   * - R13. A registered ready can still accept a beat at the edge where the reset first acts.
     - minor
     - Ready and valid outputs are gated by the synchronized reset, so they are 0 in the cycle before that edge.
     - Reset runs
   * - R14. The third finishing cycle (``x^-128`` then ``x^-256``) is estimated at 774 ps in LVT against
       678 ps.
     - minor
     - Radix-4 steps or SLVT cells in the finishing unit.
     - Placed timing of the finishing stages
   * - R15. Every stream holds a stripped sector waiting for its PI, and the next beat belongs to another
       command. Ingress blocks on it and the PIs can never arrive.
     - serious
     - A source rule forbids that beat (Betony-PI interface, Data beats, rule 2).
     - Source-rule assertion in every run, ``+test=eviction``
   * - R16. A reset synchronizer output that asserts asynchronously reaches live synchronous logic, so it can
       split a register write or drop ``in_ready`` at any point in a cycle.
     - serious
     - Assertion is synchronized too, and the minimum reset length counts it.
     - Reset runs
   * - R17. An eviction between the two beats of a PI split across beats loses the partial comparison.
     - serious
     - The comparison state is kept in the guard field of the resume row.
     - ``+test=eviction``
   * - R18. The order of separate metadata between interleaved commands is undefined, so metadata can meet the
       wrong sector or wait for data that waits for it.
     - serious
     - Metadata goes in whole sectors, in the order of the sectors' last data beats (Betony-PI interface, Data
       beats, rule 3).
     - ``+test=formats``, ``+test=stalls``
   * - R19. With 12 stages, the second output beat made by an inserted PI leaves 13 cycles after its input
       beat.
     - serious
     - A normal beat takes 11 cycles.
     - Latency checks in ``+test=formats`` and ``+test=stalls``
   * - R20. With every stream holding a command whose beats are still in the pipeline, a new command's first
       beat is already taken into stage 1, since ``in_ready`` is registered, and waits there up to 10 cycles
       for a stream to drain. Its output then leaves up to 23 cycles after its input transfer.
     - serious
     - Eviction in flight: a victim may have beats in the pipeline, and its state is saved as the flush passes
       stages 7, 9 and 11, with the resume row written after stage 11. A restore that follows its eviction
       before the write takes the saved state from the pending entry and the stages' registers. The waiting
       beat now waits one cycle. Misses fell from 1,118 and 927 beats (up to 23 cycles) to 5 and 3 beats of
       13 cycles, which are R24.
     - Latency checks in ``+test=eviction`` (both seeds)
   * - R21. The tree builder clocks clock gates and SRAMs 90 to 150 ps ahead of the registers, so gate enables
       and SRAM inputs lose that much of the period after the tree.
     - serious
     - Enables from flops and flop enables in place of late gates, SRAM addresses through one multiplexer
       from the pins; SRAM clocks on the register tree were tried and not kept (run 11). From run 14 the tree
       is built from SLVT buffers with its skew bounded to 60 ps, and from run 15 buffers at the SRAM clock
       pins delay each SRAM's edge while that raises the worse of its input and read-data slacks.
     - Runs 10 to 15
   * - R22. Two last beats two cycles apart each make two output beats (in the stimulus below, tag 57's beat
       releases its held stripped beat, and tag 1980's follows). The gap that pays for the first extra beat is
       taken only when stage 3 has seen it, four cycles after its transfer, because ingress does not decide
       one cycle ahead from the streams that can make an extra beat. The second extra output beat then leaves
       13 cycles after its transfer.
     - serious
     - Ingress marks a beat that can make an extra output beat while it is on the pins, from flags of each
       stream that follow its offset, and leaves the next cycle without a transfer until a gap has paid for
       it (specification, Latency; commits 60bb94e and 6502a2e).
     - The phase of close two-beat last beats in ``+test=errors`` (8 beats at 13 cycles before, none after),
       and gate-level ``+test=errors`` from a start state that sets the bench's clock to one (Betony-PI
       testbench, Limits)
   * - R23. A start state with both halves of the register handshake set kept ``reg_ack`` high until the third
       ``reg_clk`` edge after reset, since the output was the bare register.
     - minor
     - ``reg_ack`` is gated by the synchronized handshake reset, as the interface states (commit 9ae7e94).
     - All runs from a random start with seed 4 (before the change each failed on an acknowledge with no
       request)
   * - R24. A restored beat waits one cycle in stage 1 for its context and resume rows, which are registered
       before use, so it leaves 12 cycles after its transfer. When it is a command's last beat and makes two
       output beats (an inserted PI after the flush emptied the residue), the second leaves after 13.
     - serious
     - A restored beat is taken in the cycle its rows arrive, and its context and positions are formed at
       stage 3 from the registered rows. The beat also waited for its eviction in the same cycle, so a restore
       on the pins that finds no free stream starts the eviction while stage 1 is empty, and while every
       stream is held and an evicted command is open ingress leaves a cycle without a transfer after each
       transfer or waiting beat. The miss is narrowed, not closed: a restore that may need metadata, a
       forwarded restore in the cycle after an eviction and a restore right behind a beat that took the last
       free stream still wait one cycle (Betony-PI specification, Restore). These cases are listed. A restore's
       read no longer loses its bank to a setup write (R38). The change costs timing: in static timing of the
       unrepaired synthesized netlist without wires, the stage-3 layout endpoints (``s3_pi_bytes``,
       ``s3_sector_end_at``) fall by up to 225 ps to -153 ps, and the stage-2 slot, stream state and ``in_ready``
       endpoints by 100 to 190 ps, against the netlist of the integration commit. The miss in timing is open.
     - Latency checks in ``+test=eviction`` (before the change 5 beats with seed 1 and 3 with seed 2, after it
       none with seeds 1 to 6)
   * - R25. Refused setups arriving one a cycle while ``sts_ready`` is low overflow the status queue. The
       command port's ready keeps room for two refused setups in flight, but up to about five are accepted
       before the queue's count shows them, so their status words are lost.
     - serious
     - Ingress counts every accepted setup until the queue's free count includes its word, and the port's
       ready keeps room for the setups and beats that its two-cycle-old counts cannot see (Flow control,
       Credits).
     - The refused-setup phase of ``+test=protocol`` (stopped on the status queue's assertion before the fix;
       passes with all 40 setup status words)
   * - R26. In the separate layout, once the macro or a full flop queue has sent incoming metadata words to the
       landing queue, a word stays there for as long as ``mdi`` delivers a word every cycle, since the flop
       queue takes one word a cycle. Ingress counted a word from the landing queue or the macro only in the
       cycle after it entered the flop queue. A sector's last data beat whose metadata arrived with it then
       waited two cycles in stage 1, and it and the beat behind it left 13 cycles after their transfers. The
       look-ahead of R22 moved the stimulus of ``+test=formats`` onto the case.
     - serious
     - The incoming buffer offers ingress every word in the cycle in which it enters the flop queue, from the
       port, the landing queue or the macro, and the landing queue enters two words a cycle while the flop
       queue has room for both (specification, Latency; commit afab021).
     - Latency checks in ``+test=formats`` (2 beats at 13 cycles before, none after) and with seeds 2 and 8
       (2 and 4 beats before); seeds 1 to 8 pass
   * - R27. The fixes of R22 and R24 lengthen paths that already missed the clock. An early restore forms its
       context (format lookup and decode) and positions from the registered rows in front of the stage-3
       layout, so the row registers reach the extra-beat count, the PI byte positions and the stream progress
       through both; the pin look-ahead of R22 compares ``in_end`` and ``in_tag`` with every stream's state in
       the cycle of the transfer, and ``in_tag`` now drives more logic beside the SRAM addresses.
     - serious
     - Partly fixed by retiming that leaves every port's behavior unchanged (specification, RTL freeze): the
       row's format entry and its terms are selected in the capture cycle, the early restore's offset and PI
       selects are registered beside its rows, the look-ahead's pin compares are registered, and each bank has
       its own tag multiplexer. A second round decodes each context bank's format into a one-hot ahead of the
       bank multiplexer, splits the early restore's PI start at the beat boundary and lets the command-state
       lookup choose last in the stage-2 decision. The context macros' read data into the early restore's byte
       selects (-86.2 ps) and the pending entries into the stream progress (-83.8 ps) still miss at placement,
       beside the reset synchronizer into ``mdo_valid``, ``out_ready`` and the guard compare; the remaining miss
       is listed with the flow's setup slack.
     - Runs 23 and 25 (``runs/014-latency-fixes.rst``): placed -173.4 and -227.8 ps against -118.7 ps in
       run 21, routed -150.7 and -136.5 ps against -28.1 ps. Runs 26 to 34 (``runs/017-retiming.rst``):
       placed -130.5 ps (TNS -24.1 ns) in run 32; run 34 placed -155.5 ps and routed -96.2 ps. Run 45
       (``runs/020-retiming-round-two.rst``): placed -96.8 ps (TNS -20.3 ns), routed -39.6 ps
   * - R28. A check-and-strip command on 512+64 extended, PI at offset 31, ends 549 bytes into its second
       sector, so its last beat holds 6 bytes of that sector's PI. The 6 bytes stayed in the output, because the
       beat layout turned off every PI edit and compare in a last beat that ends inside a sector. A PI to be
       inserted or a complete PI to be checked in that beat was lost in the same way, against the rule for a
       partial sector (Betony-PI interface, Sector layout in the byte stream).
     - serious
     - The layout inserts, checks and removes PI in such a beat as in any other, and the partial sector's check
       results join its length error in the log. The change removes a term from three stage-3 conditions and
       adds a select to the log event at stage 11.
     - The last phase of ``+test=errors`` (a corrupted PI, a complete PI, PIs cut short and inserted PIs in the
       last beat of a partial sector); ``+test=errors`` with seeds 5, 51, 56, 62 and 77 failed before and pass
   * - R29. A restore taken before its rows are registered writes its stream's context at the end of its stage-2
       cycle. A last beat of the same command on the pins in that cycle was judged from the context that the
       stream held before and was not marked, although it made two output beats (512+8 generate, the restored
       beat two cycles ahead of the last one).
     - serious
     - Such a stream counts as still loading its context in that cycle, from the registered stage-2 flags of the
       restore, so the beat is marked (specification, Latency). No logic is added behind the pins.
     - Not seen at the ports except through the latency limit (Betony-PI testbench, Limits). A probe of the
       unmarked extra beats counted at stage 3 found 1, 2 and 1 in ``+test=eviction`` with seeds 2, 7 and 10
       before, and none with seeds 2, 7, 10 and 12 after
   * - R30. A restored beat whose context read lost its bank to a setup write waits one cycle, and its first
       cycle in stage 1 is the cycle of the eviction that it started from the pins. In the next cycle a forwarded
       restore was held back after any eviction, not only after its own command's, so the beat waited a second
       cycle and left 13 cycles after its transfer.
     - serious
     - Only a restore forwarded from the entry written by the previous cycle's eviction waits, which is the one
       whose flush is less than three cycles ahead (specification, Restore). The entry is registered one-hot and
       replaces the eviction flag in the same AND-OR, so the restore decision gains no depth.
     - ``+test=eviction +seed=7`` (1 beat at 13 cycles before); seeds 12, 16, 19, 24 and 38 also failed before
       and pass
   * - R31. Separate metadata more than 16 words ahead of its data waits in the incoming buffer's macro. When two
       sectors' last data beats in the three cycles before have emptied the flop queue, a restored sector's last
       data beat finds its six words in the macro, which returns one word a cycle, and waits four cycles for them
       after a cycle for its rows. Its output leaves 16 cycles after its transfer, although its last word was
       sent 33 cycles before.
     - serious
     - Ingress leaves a gap ahead of a sector end that could not find its arrived words in the flop queue in
       time. It counts the words that the macro and the landing queue can deliver by then, the words that the
       beats at ingress will take and the sectors that the next transfers may end (specification, Gaps;
       commits f5ae987 and cdce8c4).
     - The metadata burst of ``+test=stalls`` (up to 17 cycles before, 24 with ``STREAMS`` = 12; none after).
       ``+test=eviction +seed=10`` no longer reaches the case in either simulator
   * - R32. An extended strip command whose last input beat holds PI bytes only adds no output byte, so when the
       output reached a beat boundary at the PI start, or its residue had left with an eviction, no beat carries
       ``out_last`` or the length error's ``out_error``.
     - serious
     - A beat that stops inside a stripped PI holds the output beat that it completes, wherever the PI sits in
       the metadata, and the stream is no victim until its next beat. The held beat counts its latency from
       the beat that completes the PI.
     - ``+test=errors`` (partial sectors with PI bytes only in the last beat), ``+test=eviction`` (a split PI
       with a residue ahead of it)
   * - R33. The setup and format checks followed a command from its first beat's stage 2 to its last beat's, so
       a setup behind a closed command's waiting last beat was refused, and a format write was taken while a
       first beat waited at ingress and then reached it.
     - serious
     - A command is open from its first beat's transfer to its last beat's for both checks. Beats in stage 1
       and the skid register count, and a last beat keeps the entry that its stream loaded.
     - ``+test=protocol`` (setups behind a waiting last beat, also restored), ``+test=registers`` (format
       writes with 14, 15 and 16 commands ahead)
   * - R34. The realignment's assertion that a released held beat or pending sector end has a check result fails
       on a last beat that ends inside the PI, where only the length error applies.
     - minor
     - The assertion admits a last beat with a length error. The logic is unchanged.
     - ``+test=errors`` (one PI byte in the last beat; four sectors and three PI bytes)
   * - R35. The victim candidates left out a stream whose context was still loading, so a beat that needed a
       stream in the cycle after another beat took the last one waited a cycle for the load and one for the
       eviction (13 cycles).
     - serious
     - A loading stream can be the victim, since the eviction reads its state one cycle later, when it has been
       written.
     - ``+test=eviction`` (a first beat or a restore right behind the beat that took the last stream)
   * - R36. A repeated read of one registered row replaced both rows, so a row already held was dropped when the
       repeated read lost its bank to a setup, and a restored beat waited four cycles in stage 1 (15 cycles).
     - serious
     - Each row register loads only while its row is not held, and a restore is taken as its second row
       arrives.
     - ``+test=eviction`` (restores in context bank 0 with setups for other tags of that bank)
   * - R37. A separate-layout sector's last data beat waits in stage 1 for room in the outgoing metadata
       buffer's 32-word flop queue, which ``mdo`` drains one word a cycle, while ingress goes on taking beats.
       At ``STREAMS`` = 12 the sector ends of many streams meet there and such beats leave up to 17 cycles after
       their transfer. Ingress also leaves no gaps after an ``mdo_ready`` or ``sts_ready`` stall, which
       Betony-PI interface, Egress, asks for, so after a long ``mdo_ready`` stall one beat left after 84 cycles.
     - serious
     - The gap of R31 also counts the outgoing room, with no word leaving on ``mdo`` before the transfer, so
       after a stall the input runs at the rate at which the outgoing flop queue frees room. The status queue
       has no gap rule, and no miss after an ``sts_ready`` stall has been seen (Betony-PI testbench, Limits).
     - The ``mdo_ready`` stall in 512+64 traffic at the end of ``+test=stalls`` (up to 18 cycles before, 157
       with ``STREAMS`` = 12; none after), and ``+test=stalls`` with ``STREAMS`` = 12 (84 cycles before)
   * - R38. A first beat in the skid register, behind a sector end that waits for its metadata, loses its
       context read when a setup writes its bank in the cycle in which it moves to stage 1. The bank deferral
       covers only a repeated read, so the beat waits one more cycle and leaves 13 cycles after its metadata.
     - serious
     - A setup write to the bank of a beat in the skid register waits until the beat has moved, and the command
       port pauses after a check while the skid register will hold a beat after the edge, a beat that enters it
       in that cycle included, so a second setup taken in the cycle in which the beat entered no longer reaches
       its read. While a restore can arrive, the input is closed in each cycle in which a setup may be written, so
       no restore loses its read on the pins either, and a restore moving from the skid register whose resume
       read meets another command's row write uses its read of the cycle before (Betony-PI specification,
       Access). The input now also closes while a sector end waits for its metadata (R43).
     - The phases of ``+test=formats`` with a pair of setups behind a held sector end (13 cycles before the mend,
       12 after, where the beat behind is now taken after the wait). The skid-register phase of ``+test=formats``,
       which showed the first case (13 cycles before, 12 after), now parks its beat behind a full status queue,
       since the input closes during a metadata wait (R43). No phase exercises the port's pause or the resume read
       (Betony-PI testbench, Limits)
   * - R39. Every stream holds a stripped PI, and a new command's first beat follows the beat that completes one
       of them in the next cycle. The victim choice counted that stream again only once the completing beat had
       passed stage 3, so the first beat found no victim in its first cycle in stage 1 and waited one cycle for
       that and one for the eviction (13 cycles).
     - serious
     - The victim choice takes each stream's hold as it stands after the current edge, from the stage-3
       positions formed in that cycle (specification, Eviction). The stage-3 hold already fed the candidates, so
       its path gains no depth.
     - The last phase of ``+test=eviction`` (13 cycles before, 12 after), and ``+test=eviction`` with seeds 1 and
       7 and the instance at ``STREAMS`` = 12 (tag 588 at 13 cycles before)
   * - R40. The format check held every format while a first beat at ingress had no registered context row, and
       held a closed command's format while its last beat waited in the skid register or as a restore in
       stage 1, so writes were refused to formats that no open command used. A held row's format entry was
       selected from the table in every cycle, so a write taken after a closed command's last beat reached it.
     - serious
     - Each stage-1 entry learns its beat's format from the read made for it, and the first and last beats at
       stage 2, in stage 1 and in the skid register correct the stage-2 count, so a write is refused exactly
       while a command that uses the format is open at the ports. A write waits while such a beat has no format
       yet. A row's entry is registered only at capture, from the table as the beat found it, with an entry
       written since its transfer kept in its stage-1 entry.
     - ``+test=registers`` (writes to a format that no command uses, behind a closed command's last beat in the
       skid register or restored in stage 1, among traffic at about 70% load, swept across a command's first
       beat, and during a burst of first beats)
   * - R41. A restored beat's losses in stage 1 added up. A setup took the bank from its context read on the pins,
       its own command's resume row was then written, which dropped the row that the beat held and read it
       again, and as a possible separate-layout sector end it was taken only from registered rows, so it left
       15 cycles after its transfer.
     - serious
     - A resume row written for the command of a beat in stage 1 is loaded into the row that the beat holds, a
       beat re-reads only a row that it uses, and while an evicted command is open the input is closed in each
       cycle in which a setup may be written, so no restore on the pins loses its context read (Betony-PI
       specification, Restore).
     - The restores among bank losses in ``+test=eviction`` (8 beats over the limit before, up to 15 cycles; none
       after)
   * - R42. A last beat with ``in_first`` = 0 on a tag with no open command, a protocol error, waits at ingress
       behind a full status queue while another command on its tag's format is open. The format check counted
       every last beat at ingress as closing a command of its tag's format, so the count read zero and a write
       to that format was taken while the open command used it, which then ran its later beats with the new entry.
     - serious
     - A last beat at ingress counts as closing only if its tag is open, from a command-state lookup of each
       stage-1 entry, the beat in the skid register taking its tag as the beat in stage 1 leaves it. The check is
       registered and used a cycle late (Betony-PI specification, Open commands at ingress).
     - The phases of ``+test=registers`` with format writes behind a protocol-error last beat (write taken before,
       ``FORMAT[0]`` 0x616 where 0x220 is expected; refused after)
   * - R43. A beat transferred into the skid register behind a separate-layout sector's last data beat that waits
       for its metadata counts its latency from that metadata, but enters stage 1 only a cycle after the wait, so
       a beat that makes two output beats leaves its second 13 cycles after the metadata.
     - serious
     - The input closes while such a sector end waits in stage 1, from registered sector-end flags and word
       compares, so the beat behind it is transferred after the wait and counts from its own transfer
       (Betony-PI specification, Restore). The input also stays closed in the cycle in which a wait ends, and in
       the first cycle of a sector end whose last word came in the cycle of its transfer.
     - The phases of ``+test=formats`` with two output beats behind a sector end (13 cycles before with the word
       one or two cycles late, 12 after)
