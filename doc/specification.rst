=======================
Betony-PI specification
=======================

Design
======

Betony-PI inserts, checks and strips NVMe protection information (PI) on a 512-bit data stream at one beat
per cycle. An SSD controller has one instance for each direction. On host writes it generates PI for data that
arrives without it, or checks the PI that the host sent. On host reads it checks the stored PI and then strips
it or passes it on. The block is one flat level, ``betony_pi``, in ASAP7 at 678 ps (1.475 GHz), with 30 SRAM
macros. Its ports and registers, and everything observable at them, are specified in Betony-PI interface.

Data enters on the west edge in 64-byte beats, each carrying the tag of its command. A command's context is
written beforehand through the command port on the north edge and is read from the context memory when the
command's first beat arrives. The beat guard generator computes masked CRCs over every beat. A stream
accumulator, one for each command in flight, folds them into the running guard of the command's current sector
and keeps its reference-tag counter. The guard finishing unit turns the result into the sector's guard, then
compares the received PI or forms a new one. The byte-realignment shifter inserts or removes PI bytes and packs
each command's output into full beats, which leave on the east edge with an error flag on the last beat of a
failing sector. Each command returns a status word on the north edge, where separate metadata also enters and
leaves on its own 64-bit streams. The register port on the south edge runs on its own clock and gives access
to the LBA-format table and the first-error log.

Up to ``STREAMS`` commands are in flight at once, interleaved beat by beat at full rate. A further command takes
the stream of the least recently used command, whose state is saved in the resume memory and restored when
that command continues.

Formats and operations
======================

Sector formats
--------------

A command's format is one of the 16 entries of the LBA-format table, selected by the context. A sector has S
data bytes (512 or 4,096) and M metadata bytes (0 to 64). The PI is 8 bytes with the 16-bit guard and 16 bytes
with the 64-bit guard. It sits at the metadata offset O given by the context, so O = 0 places it first in the
metadata and O = M - P places it last. The guard covers the S data bytes followed by the O metadata bytes ahead
of the PI, in both layouts. This follows the end-to-end data protection section of the NVM Command Set
Specification for PI that sits last in metadata longer than the PI.

In the extended layout each sector's metadata follows its data in the data stream, and sectors follow each
other without gaps, so a sector may start and end anywhere in a beat. In the separate layout the data stream
holds data only. Since S is a multiple of 64 and every beat but a command's last carries 64 bytes, every sector
boundary then falls on a beat boundary. The sector's metadata arrives on ``mdi`` and is taken with the sector's
last data beat. The field positions, the ``FORMAT`` register and the byte counts of each layout are given in
Betony-PI interface, Formats and PI layout and Sector layout in the byte stream.

Operations
----------

The context selects one of four operations.

Generate
   The input carries no PI. The block computes the guard over the covered bytes and inserts a PI with the
   guard, the context's application tag and the sector's expected reference field. This serves host writes
   from a host that does not send PI.

Check and pass
   The input carries PI. The block checks each enabled field and passes the data unchanged. This serves host
   writes with PI and host reads to a host that takes PI.

Check and strip
   As check and pass, but the PI is removed from the output. This serves host reads to a host that does not
   take PI.

Pass
   Data and metadata pass unchanged with no checks.

Any command is treated as pass when its format has PI disabled or too little metadata to hold
the PI at its offset, as Betony-PI interface, Formats and PI layout states. The status word reports the
operation as executed.

Guard computation
=================

Polynomials
-----------

The 16-bit guard is the T10 CRC-16 with polynomial 0x8BB7, and the 64-bit guard is the NVMe CRC-64 with
polynomial 0xAD93D23594C93659. Their initial values, reflection and final XOR are given in Betony-PI interface,
Formats and PI layout. Both are computed for every beat, and the command's format selects one.

Zero extension
--------------

The guard is computed so that the one-cycle loop of each accumulator contains only a fixed matrix. Let crc(B)
be the raw CRC (zero initial value, no final XOR) of a 64-byte beat B in which masked bytes count as zero. The
beat guard generator computes it for two masks of each beat, in both polynomials, over three pipeline stages.
The head tree keeps bytes 0 to e-1, where a covered segment ends after byte e-1 (e from 1 to 64). The tail tree
keeps bytes k to 63, where a segment starts at byte k, and keeps the whole beat (k = 0) for a segment that
continues through it. Leading zero bytes do not change a raw CRC, so the tail tree's result is the raw CRC of
bytes k to 63 alone.

With S the running state of a stream, a beat updates the accumulator in one of three ways.

* A segment that continues through the whole beat gives ``S' = S·x^512 ⊕ crc(tail)``.
* A segment that starts at byte k gives ``S' = T[k] ⊕ crc(tail)``, where ``T[k]`` is the initial value times
  ``x^(8(64-k))``. ``T`` is a 64-entry constant table for each polynomial. The CRC-16 table is all zeros,
  because that guard starts from zero.
* A segment that ends after byte e-1 gives ``H = S·x^512 ⊕ crc(head) = G·x^(8(64-e))``, where G is the guard
  of the sector before the final XOR.

A sector is at least 512 bytes, so at most one covered segment ends and at most one starts in any beat, and a
segment that starts in a beat cannot end in it. A beat may end one segment through the head tree and start the
next through the tail tree. Because seeding uses a table and the end value keeps its factor, no variable shift
enters the loop. The loop holds the fixed ``x^512`` matrix, the XOR and a select.

Guard finishing
---------------

At most one segment ends in any beat, so a single finishing pipeline in stages 8 to 10 serves every stream. It
removes the factor ``x^(8(64-e))`` from H by multiplying with ``x^(-8d)``, d = 64 - e, in a log-structured
shifter of constant matrices, one step for each binary digit of d (``x^-8`` up to ``x^-256``), two steps in
each of the three cycles. Where the third cycle does not close in LVT cells, it uses radix-4 steps (``x^-8``,
``x^-32`` and ``x^-128`` raised to a power of 0 to 3, one step per cycle) or SLVT cells, decided by the placed
timing. The final XOR is applied after the shift. The result is compared with the received guard, or placed in
the PI that is formed.

In the separate layout with O greater than 0, the covered metadata is folded in at the sector's last data beat.
That beat ends the data part with e = 64, and the O covered metadata bytes enter the tail tree in the same beat
at bytes 0 to O-1 of a 64-byte window. The tail tree is otherwise idle in that beat, because the next sector
starts with the next beat. The fold gives ``H2 = H·x^512 ⊕ crc(window) = G·x^(8(64-O))``, which is finished as
above with e = O.

Reference and application tags
------------------------------

Each stream keeps a reference-tag counter for its command. It starts from the seed in the context and adds one
for each sector in the low W - T bits of the W-bit reference field, where W is 32 or 48 and T is the
storage-tag width (taken as W when larger). The upper T bits, the storage tag, stay as in the seed. After a
restore the counter is rebuilt from the seed and the sectors done. The expected field and the three checks are
defined in Betony-PI interface, Reference field and checks.

The application tag compare takes the received tag, the context's tag and its mask, and reports a difference in
any bit that the mask selects. A received application tag of 0xFFFF is the escape value. It turns off every
check of that sector, the guard check included. Each check is reported only when the
context enables it. The three results (guard, application tag, reference tag) set the output sector's error
flag and are accumulated into the stream's 3-bit error summary, which feeds the status word.

A PI may be split across two beats of its command, with beats of other commands between them. The stream then
keeps the comparison state between the two beats, as described under Streams.

Pipeline
========

Stages
------

The pipeline has 11 stages of one cycle each. It never stalls as a whole. Backpressure acts only at ingress,
so no enable fans out across the datapath. A beat that is transferred in at edge t is loaded into stage n at
edge t + n - 1, sits in the output registers after edge t + 10, and leaves at edge t + 11 when ``out_ready`` is
1 and the expansion buffer is empty.

.. list-table:: Pipeline stages, for a beat transferred in at edge t
   :header-rows: 1
   :widths: 8 22 56 14

   * - Stage
     - Unit
     - Work
     - Loaded at
   * - 1
     - command ingress
     - Input registers at the west pins, with a skid register behind the registered ``in_ready``.
     - t
   * - 2
     - command ingress
     - Tag lookup over the streams, command state, allocation and eviction, context and resume reads issued,
       metadata words taken from the incoming buffer.
     - t + 1
   * - 3
     - command ingress
     - SRAM read data, format entry, segment positions and byte masks, PI bytes extracted, the beat's
       descriptor registered.
     - t + 2
   * - 4 to 6
     - beat guard generator
     - Masked CRC trees, head and tail, both polynomials.
     - t + 3 to t + 5
   * - 7
     - stream accumulators
     - One-cycle update of the stream's guard state.
     - t + 6
   * - 8 to 10
     - guard finishing
     - Byte shift, metadata fold, final XOR, PI compare and PI formation.
     - t + 7 to t + 9
   * - 11
     - realignment and egress
     - Insert or strip, packing with the stream's residue, hold slot, error flags, status, first-error log,
       output registers loaded when the expansion buffer is empty.
     - t + 10

The descriptor registered at stage 3 travels beside the guard path through stages 4 to 10 in clock-gated
registers and meets the guard results at stage 11.

The context read must fit inside the latency. It is issued in stage 2 and the macro's read data arrive within
stage 3, where the format lookup and the position logic use them before the stage-3 registers. The RTL issues
the read one cycle earlier, from the tag on the pins, and registers the rows as they arrive. A first beat and a
restored beat are decided without them, and their stage-3 logic works from the registered rows. The context
row's format entry is looked up in the cycle the row is captured and registered beside it, from the table as
the beat found it (Open commands at ingress). Each
context bank decodes its row's format field into a one-hot ahead of the bank multiplexer, the entry is selected
from that one-hot as an and-or, and the separate-layout flag is looked up at each bank. The macro view
gives 0.218 ns from clock to read data, 0.240 ns with the 10% derate on SRAM timing, which leaves about 0.42 ns
of the 678 ps cycle, less setup uncertainty, for wire and logic. This figure rests on a typical-only SRAM view
and is an estimate.

Latency
-------

The latency limit is 12 cycles from a beat's entry to its exit when there is no backpressure. The
pipeline uses 11 because one input beat can make two output beats. Inserting a PI adds 8 or 16 bytes, so a full
input beat that holds an insertion point and meets a residue of at least 64 - P bytes in its stream completes
two output beats in one stage-11 cycle. The east port passes one beat per cycle, so the second beat leaves one
cycle after the first, 12 cycles after its input beat. With a 12-stage pipeline it would leave after 13. With
``out_ready`` held at 1 and the expansion buffer empty, a beat therefore leaves 11 cycles after its transfer and
the second beat made by an inserted PI 12 cycles after.

The same cycle serves a held stripped beat (see Streams). It is released in stage 11 of the beat that completes
its PI and leaves ahead of that beat's own output, because it comes first in the command's byte order. It
therefore leaves at most 12 cycles after the transfer of that beat, even when both leave in the same stage-11
cycle.

An extra output beat uses a port slot that no input beat freed, so ingress leaves one cycle without a transfer
for each one. Until that gap reaches the port, each following beat waits one cycle in the expansion buffer and
leaves 12 cycles after its transfer, which is still the limit. The limit holds only while at most one extra beat
is outstanding. Ingress must therefore not accept a beat that can make two output beats while an earlier extra
beat has not yet been matched by a gap. Because ``in_ready`` is registered, this decision for a transfer has to
be made one cycle before it, from the streams that can make an extra beat with their next beat.

To that end, ingress marks a beat that can make an extra output beat while the beat is still on the pins, and
lowers ``in_ready`` for the next cycle. Each stream keeps two registered flags that follow its offset and tell
whether its PI insertion point falls in its next beat or in the one after. The beat's tag selects its stream, and
a beat of the same command in stage 1 selects the second flag as well. A beat is marked in these cases.

* A beat that is not a command's last holds its stream's insertion point while the stream's residue is at least
  64 - P bytes, P being the PI size.
* A last beat carries more bytes than the residue leaves room for in one output beat. In generate the room is
  reduced by P. In strip it is zero while the residue is below P, because a beat still in flight that removes
  PI bytes can make the residue wrap.
* A last beat belongs to a strip command with the PI last in the metadata, and its stream holds a beat for
  release, has a beat in stage 2, or its command has a beat in stage 1.
* A last beat has no stream yet (a restore) or belongs to a stream whose context is still being loaded. That is
  the case in the stage-2 cycle of a new command's first beat, and of a restored beat that was taken before its
  rows were registered, since both write the stream's context at the end of that cycle.

The input delay leaves the pins time for little more than the tag and end-count compares. These compares, with
those of the other waits decided on the pins, are registered together with the stream flags that they are
judged with. The mark and the wait that lowers ``in_ready`` are formed from those registers in the next cycle,
between them and the port.

A cycle without a transfer and with the skid register empty first serves the extra beats that stage 3 has
already counted. Otherwise it pays for the oldest marked beat in flight, in the cycle in which that beat leaves
stage 1 or in the next one. A gap while the beat still waits in stage 1 comes before its slot and frees no port
slot after it, so it pays nothing. A paid beat owes nothing when stage 3 counts its output beats, and
``in_ready`` stays low while a marked beat is unpaid. An extra beat that was not marked is counted at stage 3
and gets its gap as soon as the input allows.

In the separate layout the latency of a sector's last data beat counts from the later of its transfer and the
transfer of the sector's last ``mdi`` word, and so does that of every beat behind it (Betony-PI interface,
Egress). The beat waits in stage 1 until the words can be taken, so the incoming buffer offers ingress each word
in the cycle in which the word enters the flop queue, whether it comes from the port register, the landing
queue or a refill from the macro. The landing queue holds words that arrived while the macro was in use or the
flop queue was full, and it enters the flop queue two words a cycle. With one word entering a cycle, a word left
in it would stay there for as long as ``mdi`` delivers a word every cycle, and each sector's last data beat would
then wait two cycles longer than its metadata requires. Once the landing queue is empty, a beat whose last
word arrives on ``mdi`` in the cycle of its own transfer leaves stage 1 without waiting. While the landing queue
drains, or while the words come back from the macro at one a cycle, the beat can wait one cycle more. It then
leaves 12 cycles after its last word, and the empty slot that its wait leaves in the pipeline lets the beat
behind it leave within 12 cycles of its own transfer. Where sector ends just before have emptied the flop queue
while the beat's words still wait in the macro, or the outgoing flop queue has no room for its words, ingress
keeps the beat off the pins until the words or the room can be there in time (see Gaps).

Streams
=======

Stream state
------------

A stream holds one command in flight: its context fields, sector offset, sectors done, reference-tag counter,
guard state, error summary, an output residue of up to 63 bytes, a hold slot of one beat and a pending
sector-end flag. ``STREAMS`` sets the number of streams. It was planned as 8, with a range of 2 to 12, and is set
to 2 from the measured size (see Size). Beside its context a stream keeps its sector length less one beat,
counted in beats, so that its next sector offset takes one subtraction.

The guard state of a stream is a 64-bit field with two meanings. While the sector's covered bytes are open it
holds the running guard. After they end it holds the PI comparison state, which keeps the results of the PI
fields already received and enough of a field split between beats to finish its compare and the escape rule.
That state is what survives when the PI is split across two beats, whether or not the stream is evicted between
them. Its encoding is defined with the accumulator's RTL.

Allocation
----------

At stage 2 a beat's tag is compared with the tags of all streams. A beat whose command has a stream uses it. A
command's first beat, or a later beat of a command that has no stream, takes a free stream. The first beat
reads the context row. A later beat reads the context row and the resume row, and the stream is restored from
them (see Restore).

Eviction
--------

When no stream is free, the victim is the least recently used stream, counted by the last beat that used it,
among those with no held beat and no pending sector end that will not get one from a beat still in the
pipeline. The victim's command may have beats in the pipeline. A stream whose last beat stopped inside a stripped
PI is not a victim until its next beat. The victim choice reads this from the positions that stage 3 forms in the
same cycle, so a stream is left out from the cycle in which its beat's positions show such a stop, and counts again
from the cycle in which its next beat's positions are formed. A beat that needs a stream right behind that next
beat, while every other stream holds a PI, therefore waits only for the eviction.

Eviction takes one cycle, in which a flush descriptor enters the pipeline behind the victim's last beat. The
waiting beat takes the stream in the next cycle, so it waits at most one cycle. A restored beat that finds no
free stream while it is still on the pins, with stage 1 empty, starts the eviction in its transfer cycle instead,
and takes the stream in its first cycle in stage 1. The victim's sector offset and sectors done are final at eviction and are kept in one of
eight pending entries. Its guard state is saved as the flush passes stage 7, its PI comparison state as it
passes stage 9, and its error summary as it passes stage 11, each into the entry's registers. The resume row is
written in the next cycle, for which ingress holds ``in_ready`` low, and the entry is then free. An entry is
reused only once its row is written.

If every stream holds a stripped sector whose PI has not arrived, no stream can be evicted until beats of those
commands arrive, and they cannot pass the waiting beat. Betony-PI interface, Data beats, rule 2, forbids the
source to send such a beat, and the testbench asserts the rule.

Hold slot
---------

In check and strip with the extended layout, an input beat can stop inside a PI. The command's next beat may then
hold PI bytes only and be its last, and the output bytes ahead of the PI must still be there to carry
``out_last``. When the output reaches a beat boundary where the PI begins, that complete output beat waits in the
stream's hold slot. Otherwise the bytes ahead of the PI stay in the residue. Either way the stream keeps its
command until the next beat, because neither the held beat nor the residue can be saved in the resume row.

With the PI last in the metadata, the output sector also ends where its PI begins, so the output byte that
carries the error flag can be ready before the PI is checked. A held beat then takes the check result, and when
the sector's last output byte stays in the residue the stream keeps a pending sector-end flag instead. With the PI
elsewhere in the metadata, the held beat takes only a length error, and the check result goes to the sector's
last byte behind the PI. The held beat, or the pending sector end, is resolved at stage 11 of the next beat.

Restore
-------

The first beat after a restore loads the stream from the resume row before use. It restores the guard field,
the sector offset, the sectors done and the error summary, and rebuilds the reference-tag counter. Whether the
guard field holds a running guard or a PI comparison state follows from the sector offset, which shows whether
the covered bytes have ended. The context fields are reloaded from the context row.

The first free stream, which a restore would take, loads the restore's context and progress in every cycle, and
the stage-2 position registers take a restore's values for every later beat that has no stream, so that none of
these waits for the decision. The loads are not visible. A free stream's state is read only after a first beat or
a restore has loaded it, and a later beat without a stream that is not restored leaves either no slot or a
protocol-error slot, whose descriptor's valid flags mask those fields.

A command whose resume row has not yet been written is restored from its pending entry. Its beat takes the
sector offset and sectors done from the entry at stage 2, and the saved guard state, PI comparison state and
error summary at stages 7, 9 and 11, where its flush has saved them at least three cycles earlier, since an
eviction and a take lie between them. When the row is written, it is also written into the row held for a beat of
that command in stage 1, in the next cycle, while the entry still serves the beat, so that the beat reads no row
again. A newer eviction of the same command takes over the lookup from an older entry.

A restored beat is taken in the cycle in which its rows arrive from the macros, which is its first cycle in stage 1.
No write takes the bank from its reads on the pins, because the input is closed in the cycle of a resume row write
and in each cycle in which a setup may be written while a restore can arrive (see Access). A restore that moves
from the skid register reads its rows as it moves. A setup write to its bank waits until it has moved, and where a
resume row write of another command takes the bank in that cycle, the row read for the beat in the cycle before,
from the skid register or the pins, is kept and used in place of the lost read. A read repeated from stage 1
replaces only a row that is not yet registered, so a row that arrived is kept when the other row's read loses its
bank again, and the beat is taken as the second row arrives. Its offset, sectors done and PI byte selects are
registered beside the rows in that cycle, from the resume row or from its pending entry, and its context and other
positions are formed at stage 3 from these registers. The borrow of its PI start within the beat is registered with
them, so that stage 3 forms only the upper part of the PI start. It then waits in stage 1 only for an eviction that
it could not start from the pins, so it leaves 11 or 12 cycles after its transfer. Two kinds of restore still wait
one cycle for their registered rows. The first is a full beat of a command that may need metadata. Ingress keeps
the tags of up to four evicted commands whose next beat is a sector's last data beat in the separate layout, and a
count of those beyond four, and whether such a beat must wait for its metadata is known only from its rows. The
second is a forwarded restore in the cycle after its own command's eviction, which stays three cycles behind its
flush so that the PI comparison state saved at the flush's stage 9 is there for the restore's stage 8. A forwarded
restore whose command was evicted earlier does not wait for an eviction in the cycle before.

While no stream is free, or the beat in stage 1 takes the last free one, and an evicted command is open, ingress
leaves one cycle without a transfer after each transfer and after each cycle in which a beat waits in stage 1.
Stage 1 is then empty when a restored beat arrives, so that the beat can start its eviction from the pins. With
no evicted command open, as in the sustained workload, the rule leaves no gap.

A restored last beat that makes two output beats leaves its second 12 cycles after its transfer when it is taken
in its first cycle. It still leaves after 13 (review case R24) when it waits one cycle for one of these reasons.

* It is a full beat while more than four evicted commands await a separate-layout sector end, or its own tag is
  among the four.
* It is a forwarded restore in the cycle after its own command's eviction.
* It arrived in the cycle right behind a beat that took the last free stream.

While a separate-layout sector's last data beat waits in stage 1 for its metadata, the input is closed, so no beat
waits behind it in the skid register. A beat behind it would count its latency from that metadata and could enter
stage 1 only after the wait. It is transferred instead after the wait and counts from its own transfer. The hold is
formed from registers, ahead of the port. For a beat arriving from the pins it comes from its stream's sector-end
flags and from word compares made a cycle earlier for either pop of the beat ahead, for a beat moving from the skid
register from its sector-end mark, and in each later cycle from the wait of the cycle before. A restore of a full
beat that may need metadata holds the input until its rows show whether it does, and so does a full beat right
behind a restore of its command, whose position is not known yet. A command's second beat is never a sector end and
holds nothing. Words that enter the incoming flop queue in the cycle itself are not counted, so the input also
stays closed in the cycle in which the wait ends, and in the first cycle of a sector end whose last word arrived on
``mdi`` in the cycle of its transfer. Stage 1 is full in the other closed cycles, which therefore cost no
throughput.

Flow control
============

Credits
-------

A beat cannot be stopped once it is in the pipeline, so ingress accepts a beat only when every queue behind the
pipeline has room for what it and all beats already in stages 1 to 11 can produce.

* The expansion buffer, with the output skid and output registers (130 beats), must have room for two beats for
  each of those beats, plus two for a flush.
* The outgoing metadata buffer must have room for one sector's words (up to 8) for each of those beats.
* The status queue must have room for one word for each of those beats and for each setup accepted on the
  command port whose word is not yet counted in the queue, and two more for setups that may still be accepted.
  ``cmd_ready`` is low unless the queue also has room for the words of two more beats and the setup that the
  port may accept next, since the port's ready is formed two cycles ahead from the same counts.

In the separate layout a sector's last data beat also waits at ingress until all of the sector's metadata words
are in the incoming buffer.

Separate metadata
-----------------

Each metadata buffer holds words in flops (16 in the incoming buffer, 32 in the outgoing one) and 256 in its SRAM
macro. The flop queue carries metadata that moves in step with its data, taking or giving up to 8 words per cycle
on the core side. The outgoing queue is the deeper one because a 4,096-byte sector with 64 bytes of metadata
pushes 8 words at once while ``mdo`` drains one a cycle. The macro holds only what
overflows the flops. A refill read goes whenever the flop queue has room and a write only while the queue is
full, so the macro is never read and written in one cycle. Metadata more than 16 words ahead of its data passes
through the macro, and a format that needs close to a word per cycle then runs below full rate until the lead is
back within the flops. The tags of the words in the macro are kept as runs, a tag and a word count for each run
of words with the same tag, in a queue of 32 runs, because the 64-bit macro has no room for them. When the words
in the macro would span more than 32 runs, the incoming buffer lowers ``mdi_ready`` and the outgoing one keeps
words in its flop queue.

Metadata arrives in whole sectors, in the order of the sectors' last data beats across all commands, as Betony-PI
interface, Data beats, rule 3, requires. The words at the head of the incoming buffer therefore always belong to
the next sector whose last data beat will arrive. That beat waits at ingress for them, and the source sends them
without waiting for any data transfer, so a lag never deadlocks. Metadata may lead its data by as many words as
Betony-PI interface, Separate metadata, gives. Beyond that ``mdi_ready`` falls, and the data that the waiting
metadata belongs to must still be sent, so the source must not hold data back until later metadata has been
accepted. Each incoming word is kept with its tag until its sector's
last data beat takes it, and each outgoing word with its command's tag.

Gaps
----

Ingress leaves a cycle without a transfer for each extra output beat, as described under Latency. An output
beat held by ``out_ready`` = 0 lowers ``in_ready`` one cycle later, and ``in_ready`` stays low while
``out_ready`` = 0 holds a beat and until the expansion buffer is empty and at most one beat is left in the output
registers, so only the beats already in flight collect there. Their latency can exceed 12 cycles. For beats
transferred after that, the latency limits of Betony-PI interface, Egress, hold again.

While no stream is free after the take of the beat in stage 1 and an evicted command is open, ingress also leaves a
cycle without a transfer after each transfer, and after each cycle in which a beat waits in stage 1, so that a
restored beat finds stage 1 empty (see Restore). Such traffic then runs at up to half a beat per cycle. While a
restore can arrive, the cycle in which a setup may be written is also left without a transfer (see Access). While a
separate-layout sector's last data beat waits in stage 1 for its metadata, the input is closed as well (see Restore).

In the separate layout ingress leaves a gap ahead of a sector's last data beat that would wait in stage 1 for
incoming words that have already arrived, or for room in the outgoing flop queue. Because ``in_ready`` is
registered, the gap is decided in the cycle before the transfer, from compares registered a cycle earlier, and
the beats in stage 1, in the skid register and on the pins are not yet known to be sector ends then. The
decision therefore counts the following.

* The incoming words that can be in the flop queue by the first cycle in stage 1 of that transfer, before any
  pop: the words in the queue, refills from the macro issued up to two cycles ahead at one a cycle, and the
  landing queue while the macro is idle. Words that have not arrived cost no gap, since the latency then counts
  from their arrival, so the incoming side counts only while an arrived word lies beyond these.
* The outgoing room as the stage-1 check sees it, with no word leaving on ``mdo`` before the transfer.
* The words and room that the beats in stage 1 and the skid register will take. Each beat is marked as it leaves
  the pins, from its registered stream compare and its stream's offset. A restore takes a full sector (8 words)
  while its command, or more evicted commands than ingress keeps by tag, await a separate-layout sector end.
* The sectors that the next transfers may end: those of every stream whose sector ends within its next four
  beats and has no sector end at ingress, and a full sector for each evicted command that awaits a sector end,
  each stream whose restore is in stage 2 and each beat whose position is not yet known. While ``in_ready`` is
  high and two such candidates exist, two sector ends of the larger one are counted, and the later of the two
  may use one more incoming word, since it may wait one cycle. The compares are formed a cycle before the
  decision, so the beat transferred between them counts as a full sector end if it may be one.

While the outgoing macro holds words, after an ``mdo_ready`` stall, the outgoing flop queue frees about a word
every other cycle, so separate-layout traffic with many outgoing words runs at about that rate until the macro
has drained. The status queue has no such rule.

Memories
========

Organisation
------------

All macros are single-port ASAP7 fakeram views. Their Liberty is typical-only, so every timing figure through
them is an estimate and carries a 10% derate. The context and resume memories are banked by tag, with the bank
at ``tag[10:8]`` and the row at ``tag[7:0]``. The SRAMs are instantiated behind one wrapper for each macro type.
``fakeram7_64x256`` has a simulation model of its own, because the kit ships none.

.. list-table:: Memories
   :header-rows: 1
   :widths: 16 14 34 36

   * - Memory
     - Organisation
     - Macros
     - Row
   * - Contexts
     - 2,048 x 128
     - 8 ``fakeram_256x128``, one for each bank
     - ``cmd_data[116:0]`` of the tag's last accepted setup. The tag itself is the address, and bits 127:117
       are unused.
   * - Resume state
     - 2,048 x 96
     - 8 ``fakeram_256x64`` (bits 63:0) and 8 ``fakeram7_256x32`` (bits 95:64), one of each for each bank
     - See the resume row below.
   * - Incoming metadata
     - 256 x 64
     - 1 ``fakeram_256x64``
     - One metadata word.
   * - Outgoing metadata
     - 256 x 64
     - 1 ``fakeram_256x64``
     - One metadata word.
   * - Expansion buffer
     - 128 x 512
     - 4 ``fakeram7_64x256``, two banks of two side by side
     - One beat's data. Banks alternate by entry.

.. list-table:: Resume row
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 95:93
     - Error summary: guard, application tag, reference tag.
   * - 92:77
     - Sectors done.
   * - 76:64
     - Sector offset, in bytes of the input sector.
   * - 63:0
     - Guard field: the running guard while the covered bytes are open, the PI comparison state after they end.

Access
------

No macro is accessed twice in one cycle.

* A context macro is written by a setup and read whenever a beat may arrive and no setup writes it, so that the
  tag from the pins reaches only the address multiplexer. Each bank has a multiplexer of its own, whose select
  and other input are formed from registers, so the tag meets one multiplexer in front of each macro. The read
  of the bank that a first beat or a restore needs is used and the others are discarded. At most one beat is in
  stage 2 in any cycle. When a setup and a read from the pins fall on one bank in the same cycle, the setup is
  written first and the beat waits one cycle at ingress. That happens only while no restore can arrive. While an
  evicted command is open, an eviction is under way or a beat in stage 1 may start one, the input is closed in
  each cycle in which a setup may be written, since a restore that waits for its registered rows, or that makes
  two output beats, has no cycle to spare. A beat in the skid register reads its rows as it moves to stage 1, so
  a write to its bank waits until it has moved, and the command port pauses after each setup's check while the
  skid register holds a beat after that cycle's edge, a beat entering it in that cycle included, so that no setup
  is taken behind a write that waits. A repeated read of a context row takes the bank from a write once.
* A resume macro is written when an eviction's flush has passed stage 11 and read, like the contexts, whenever
  a beat may arrive and no row is written; the read is used by a restore. Ingress holds ``in_ready`` low in the
  cycle of the write, so no read from the pins meets it. A read for a beat in stage 1 that meets the write on one
  bank is repeated, and a beat that moves from the skid register uses its read of the cycle before (see Restore).
* A metadata macro alternates between write and read cycles. The flop queues take the traffic that moves at
  full rate.
* The expansion buffer takes up to two writes and one read in a cycle. Two beats written together go to
  consecutive entries and so to different banks. When the read falls on a bank that is also being written, a
  small flop buffer holds the write until the bank is free.

Command state and protocol errors
=================================

A 2,048-bit command state in flops records which tags have an open command, from the first beat to the last. It is
cleared by ``rst_n``, so no resume row written before a reset can be restored after it. A lookup selects the group
of sixteen flags by the tag's high seven bits first and the flag by its low four bits last. The entry select and
the forward of the last write are folded into the low flags ahead of the lookup, and the stage-2 decision forms
every flag that depends on the result for an open and for a closed tag, so that the result selects last. A beat with
``in_first`` = 0 whose tag has no open command, and a first beat for a tag that is open, are protocol errors. Such
a beat is consumed at stage 2, passes the pipeline as an error descriptor, produces no output, and returns a
status word with the protocol bit. The first-error log records it at stage 11. An open command of that tag carries
on unaffected.

A setup for an open tag is refused. The outcomes of every case in which two requests meet on one resource are
given in Betony-PI interface, Where requests meet.

Open commands at ingress
------------------------

The command state changes as a beat leaves stage 1, while a command is open at the ports from its first beat's
transfer to its last beat's. The setup check and the format check therefore also read the beats in stage 1 and
in the skid register.

* Setup check. The newer of the two beats that carries the setup's tag decides. A first beat opens the tag and
  a last beat closes it, and with neither the command state decides. An accepted setup whose tag has a last beat
  at ingress that came in no later than the check is written only after that beat has registered its context
  row or left stage 1, so the beat keeps the context it came in with. The command port waits meanwhile.
* Format check. Each format has a count of the open commands that use it, stepped at stage 2. The first and
  last beats at stage 2, in stage 1 and in the skid register correct the count, a first beat adding its command
  and a last beat removing it, so a format is refused exactly while a command that uses it is open at the ports.
  A last beat removes a command only if its tag is open, so a last beat with no open command, a protocol error,
  leaves the count alone. Each stage-1 entry has a lookup of the command state of its own, and the beat in the skid
  register takes its tag as the beat in stage 1 leaves it, opened or closed by that beat if both have the same tag.
  Each stage-1 entry learns its beat's format from the context read made for it, one cycle after the read, or
  from its stream. While a first or last beat there has no format yet, a format write waits and the input closes
  from the second cycle of the wait, which ends within a few cycles as the beats settle.
* A format write decided in a cycle comes after every beat transferred before that cycle. A beat that has not
  yet registered its context row takes its format entry from the table as it stands, and an entry written since
  its transfer is kept for it in its stage-1 entry, so the write does not reach it. A row's entry and terms are
  registered only as the row is captured. A beat on a stream uses the entry that its stream loaded.

Resets
======

Synchronization
---------------

The block has two resets, both active low and asynchronous at the pins. ``rst_n`` resets the core and
``reg_rst_n`` the register port. Each is synchronized on assertion and on release by two flops in each clock
domain, which gives four synchronizers: ``rst_n`` into ``clk`` and into ``reg_clk``, and ``reg_rst_n`` into
``clk`` and into ``reg_clk``. Every flop that a reset clears takes it as a synchronous reset from its domain's
synchronizer. No ASAP7 scan flop has an asynchronous reset, and no synchronizer output reaches logic
asynchronously, so a reset always acts at a clock edge. It cannot split a register write or make a ready output
fall part-way through a cycle. Both clocks must run while a reset is asserted. In ``test_mode`` the
synchronizers are bypassed.

Each ready output (``in_ready``, ``cmd_ready``, ``mdi_ready``) and each valid output (``out_valid``,
``sts_valid``, ``mdo_valid``) is its register gated by the inverted synchronized core reset. It is therefore 0
in the cycle before the first edge at which the reset acts, so no transfer completes at an edge where the logic
behind the port is reset. ``reg_ack`` is gated in the same way by both resets as synchronized into ``reg_clk``.

Minimum length
--------------

Either reset must be held low long enough to act in every flop of both domains before it is released. Counted
in the slower clock, ``reg_clk`` at 5 ns, that takes up to one period for the first synchronizer stage to sample
the asynchronous fall, one for the second stage, one for the clock-gate latch to pass the enable that the reset
forces, and one edge at which the gated flops take the reset. The minimum is four periods, 20 ns. In ``clk`` the
same four steps take 2.7 ns, so ``reg_clk`` sets the length for both resets.

One domain alone
----------------

``rst_n`` alone clears the core, as listed in Betony-PI interface, Resets. Through its ``reg_clk`` synchronizer
it also clears the ``reg_clk`` half of the register handshake, so a register access in flight is abandoned in
both halves. The ``reg_clk`` domain holds no other state, and the register port is usable again once both
synchronizers have released.

``reg_rst_n`` alone clears both halves of the register handshake and nothing else. Data, command, status and
metadata traffic carries on, and the format table and the error log keep their contents. A write that reached
the ``clk`` domain before the reset acted there may have been performed even though it is never acknowledged.
The master repeats an abandoned write, which is safe for every register but ``STATUS`` and ``ERROR_CLEAR``
(Betony-PI interface, Resets).

Clock gating
============

Every group of registers with a common enable sits behind one clock gate, instantiated in the RTL through the
wrapper ``betony_clock_gate``. The groups are these.

* The registers of a pipeline stage, enabled by the stage's valid.
* The state of a stream, enabled by its update.
* The output registers of a memory, enabled by its read.
* The egress output register, in groups of 28 bits, enabled while it is empty or its beat leaves, so that
  ``out_ready`` reaches it only through the gates' enables.
* The three egress ring registers, in groups of 28 bits, each enabled when a beat lands in it.

Inside the wrapper the domain's synchronized reset is ORed into the enable, so gated flops see clock edges while
the reset acts and take their synchronous reset. The gate's latch adds one cycle between a change of enable and
its effect, which the minimum reset length counts. ``test_mode`` drives the gate's test pin and holds every gate
open in scan shift.

Modes and scan
==============

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 14 62

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation, with the clocks and budgets of Clocking.
   * - ``shift``
     - 1
     - 1
     - Scan shift from the tester. Both clocks run at 10 ns, every gate is open and the reset synchronizers are
       bypassed.

Every flop is a scan flop. The flops are swapped for their scan versions after the floorplan, and the 16 chains
(``scan_in[15:0]``, ``scan_out[15:0]``) are stitched by location after global placement. The flops clocked by
``reg_clk`` form chain 15, so no chain changes clock domain, and chains 0 to 14 share the ``clk`` flops in
lengths that differ by at most one. The chain lengths follow from the flop count of the netlist.

Clocking
========

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 12 14 60

   * - Clock
     - Mode
     - Period
     - Use
   * - ``clk``
     - ``func``
     - 678 ps
     - Everything except the ``reg_clk`` half of the register handshake.
   * - ``reg_clk``
     - ``func``
     - 5.0 ns
     - Register port handshake, asynchronous to ``clk``.
   * - both
     - ``shift``
     - 10.0 ns
     - Scan shift from the tester.

Clock uncertainty is 20 ps for setup and 8 ps for hold in both modes. Timing is checked at the SS corner (0.63 V,
100 C) and the FF corner, with a 5% on-chip variation derate on cells and nets. The SRAM views are typical-only,
so their delays and checks carry a 10% derate.

The only functional crossing between ``clk`` and ``reg_clk`` is the register handshake. Request and acknowledge
pass through two-flop synchronizers, and address, write data and read data stay stable while the synchronized
handshake qualifies them. Each crossing is therefore bounded by one ``clk`` period, and its hold is not timed.
The reset pins are bounded the same way up to their synchronizers.

Clock tree
----------

The tree of ``clk`` is built from SLVT buffers, with the skew between registers bounded to 60 ps, a bound that
includes the builder's reserve for legalizing and routing. A clock gate is clocked ahead of its registers by its
own delay and that of its branch, so its enable comes from a register where the logic allows. The enables of the
egress output register's gates come from ``out_ready`` and that of the eviction gate from ``in_tag``, so at global
route up to three buffers at a gate's clock pin delay its branch, one at a time while that raises the worst of the
enable's slack and the slacks into and out of the gated registers. After the repair that follows, each of the 40
worst registers whose input still misses gets up to two buffers at its clock pin, one at a time while that raises
the worse of the slacks into and out of it. A register on a path from or to a port of ``clk`` keeps its clock
within 5% of the period of the mean arrival, on which its port budget counts (see Port budgets), so a buffer at a
register or at a gate that moves such a register more than 25.9 ps after the mean at either corner of the global
route's estimate is taken out again; the 8 ps kept in hand cover the change to the extracted layout. The builder
clocks the SRAMs about 60 ps ahead of the registers' mean, where their inputs miss and their read data have time in
hand. Up to four buffers at each SRAM's clock pin therefore delay its edge, one at a time while that raises the
worse of its input and read-data slacks.

Port budgets
------------

Each edge has one external delay, which applies to every port on that edge in both directions. It is counted
from the mean arrival of the port's clock at the block's registers, so the insertion delay of the block's clock
tree neither adds to nor takes from the budget, and only the skew of a port register from the mean does. Every
interface is registered at the pins on both sides, so the block's share covers one register, the wire to the
pin and that skew. The share below is the period less the external delay and the setup uncertainty. The flow picks
the register at the mean arrival again once each stage's parasitics are in: picked before them, on run 34's
routed layout, it stood 24 ps late at the slow corner and hid 17 ps of hold at the inputs (run 35).

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 12 36 12 20 20

   * - Edge
     - Ports
     - Clock
     - External delay
     - Block's share
   * - west
     - ``in_*``
     - ``clk``
     - 305 ps
     - 353 ps
   * - east
     - ``out_*``
     - ``clk``
     - 270 ps
     - 388 ps
   * - north
     - ``cmd_*``, ``sts_*``, ``mdi_*``, ``mdo_*``
     - ``clk``
     - 340 ps
     - 318 ps
   * - south
     - ``reg_*``
     - ``reg_clk``
     - 2.0 ns
     - 2.98 ns
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 340 ps
     - 318 ps
   * - south
     - ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - 340 ps
     - 4.64 ns

``in_ready`` has a few gates between its registers and the pin. The waits found on the pins are registered as
compares and joined to the ready after the edge (see Latency), inside the west share of 353 ps.

In ``shift`` every port has 3.0 ns each way against the 10 ns clock, which leaves the block 6.98 ns.

Size
====

The size is set by the number of stream accumulators. The planned figures are below.

.. list-table:: Planned cells
   :header-rows: 1
   :widths: 26 58 16

   * - Unit
     - Function
     - Cells
   * - command ingress and context fetch
     - Command port, context writes, command state, tag lookup, allocation, eviction, context and resume reads,
       segment positions, credits
     - 11,000
   * - beat guard generator
     - Head and tail CRC trees in both polynomials, three stages
     - 22,000
   * - stream accumulators
     - Running guard, reference-tag counter, tag compares, error summary, residue and hold slot
     - 5,000 each
   * - guard finishing
     - Byte shift, metadata fold, PI compare and PI formation
     - 12,000
   * - byte-realignment shifter
     - PI insert and strip, output packing
     - 6,000
   * - egress
     - Expansion buffer control, output skid registers, metadata flop queues, status return
     - 6,000
   * - register port
     - Handshake, LBA-format table, first-error log
     - 3,000

The total is 60,000 + 5,000 x ``STREAMS`` cells, so 100,000 at the planned 8 and 70,000 at 2, about a third
less. The block's estimate is 80,000 cells, which these figures reach at ``STREAMS`` = 4. The first synthesis
sets ``STREAMS`` within 2 to 12 to come nearest 80,000 cells, and the planned figures are corrected here if the
design is still off with it set. Nothing is added or removed to reach a size. Sign-off fits about 110,000
synthesized cells in one level, so a first synthesis above that allows ``STREAMS`` below its range.

.. list-table:: Measured size
   :header-rows: 1
   :widths: 22 12 16 18 16 16

   * - Run
     - ``STREAMS``
     - Cells
     - Cell area (um2)
     - Mean cell (um2)
     - SLVT share
   * - Run 1, first synthesis
     - 8
     - 157,722
     - 25,328
     - 0.161
     - 0%
   * - Run 1, first synthesis
     - 4
     - 146,369
     - 23,252
     - 0.159
     - 0%

The cell area is the synthesized area less the 27,291 um2 of SRAM. The design is about twice the estimate, and
``STREAMS`` moves it by only about 2,600 cells a stream, because most registers sit outside the streams: the
descriptor and metadata carried from stage 3 to stage 11, the residues, the input and stage registers, the
command state, the metadata buffers and the expansion buffer's side fields. Each register costs about 2.5 cells
here, since the ASAP7 scan flops have only an inverted output. The planned figures above are therefore low,
and the measured ones stand in their place. Area work that keeps the function (run-length tags for the
metadata overflow, 16-word flop queues, one x^512 product shared by the streams, clock gates in place of enable
multiplexers) brought synthesis to 145,969 cells at ``STREAMS`` = 8 (run 7). Because
every setting stays far above 80,000 cells and above the 110,000 that one level of sign-off fits, ``STREAMS`` is
set to 2, the setting nearest the estimate: 130,373 cells, 30,605 of them registers (run 8). The sustained
workload keeps 0.996 beats per cycle with two streams, since its commands then take turns on the streams.

Floorplan
=========

Macro area
----------

.. list-table:: Macro area
   :header-rows: 1
   :widths: 22 30 10 18 20

   * - Macro
     - Use
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x128``
     - contexts
     - 8
     - 16.72 x 84.0
     - 11,235.84
   * - ``fakeram_256x64``
     - resume, metadata
     - 10
     - 16.72 x 42.0
     - 7,022.40
   * - ``fakeram7_256x32``
     - resume
     - 8
     - 8.36 x 42.0
     - 2,808.96
   * - ``fakeram7_64x256``
     - expansion buffer
     - 4
     - 33.25 x 46.8
     - 6,224.40
   * - total
     -
     - 30
     -
     - 27,291.60

Utilization
-----------

Utilization is the standard-cell and tap area divided by the core area less the macros and the keep-out. It is
measured on the placed netlist with scan flops, before the clock tree and repair.

Outline
-------

The outline is a rectangle of about 1.6:1, long east-west. Two outlines are delivered from one netlist. The
revised outline removes the eastern 5% of the base die's width. It is fixed at RTL freeze so that the revised
outline starts at 64% utilization, and the base outline is wider by that strip.

With A the cell and tap area, the revised core area is ``A / 0.64 + 27,291.6 + 144`` um2, the last term being the
keep-out. For a base die W wide and H high with W = 1.6 H and a core margin m on every side, the revised core is
``(0.95 W - 2m)(H - 2m)``. The planning figures below take A as 80,000 cells of 0.19 um2 on average, with m = 0.
Each micrometre of core margin adds about 1.7 um to H. The final outline was computed the same way at RTL freeze
(commit d4bc0da) from the cell and tap area of the frozen netlist with scan flops and a core margin of 2.16 um,
and is fixed from then on. The revised outline then starts at 63.4%, short of 64% because the sizing estimates
the taps before they exist.

.. list-table:: Outline
   :header-rows: 1
   :widths: 44 26 30

   * - Figure
     - Planning value
     - Final
   * - Cell and tap area A
     - 15,200 um2
     - 26,534 um2 (run 13)
   * - Revised core area
     - 51,186 um2
     - 69,277 um2 (41,842 um2 less macros and keep-out)
   * - Die height H
     - 183.5 um
     - 217.89 um
   * - Base die width W
     - 293.6 um
     - 346.03 um
   * - Revised die width 0.95 W
     - 278.9 um
     - 328.70 um
   * - Removed strip 0.05 W
     - 14.7 um
     - 17.33 um
   * - Base core area
     - 53,880 um2
     - 72,979 um2
   * - Base utilization
     - 57.5%
     - 58.3%

The macros take 51% of the base core and 53% of the revised core. The revised outline's aspect is 1.52:1. No
region of the floorplan starts above about 70%, which allows 6 points of spread over the revised average.

Macro placement
---------------

Macros take half the core, and the context macros are 84 um tall. Rows of macros along the two long edges, with
their pin channels, would leave too little height for the datapath, so part of the memory sits in interior
groups with logic on their pin sides. Long buses cross macros on M5 to M7, which the fakeram views leave free.
The arrangement comes from a floorplan study at the first synthesis, with a table of regions, their cells and
their utilization, judged by the first placement's congestion map and picture. It keeps these rules.

* The input registers and the guard generator sit against the west pins with no macro between them.
* The context and resume macros sit as address-matched banks within one register stage of wire of the tag
  lookup.
* The expansion buffer sits by the egress logic and the east pins, and the metadata buffers between the
  finishing unit and their north pins.
* Macros are placed R0 or MY, in back-to-back pairs where both pin sides face logic, and are found by query in
  the floorplan script.
* No macro lies in the eastern 5% of the base die or within 5 um of the revised east edge, which keeps every
  macro west of 0.95 W - 5 um (273.9 um at the planning size).

Keep-out
--------

The process and thermal monitor of the level above needs a 12 x 12 um keep-out, centred a third of the base
die's width from the west edge and at mid-height, at (97.9, 91.8) um for the planning outline. Its absolute
coordinates are fixed from the base outline and used unchanged in the revised one, where it sits 35% of the
width from the west. It gets a hard placement blockage and routing blockages on M1 to M4, and no power shape
below M5 enters it. It lies across the path from the guard generator to the accumulators, so the floorplan keeps
logic rows open on both sides of it.

Pins
----

.. list-table:: Pins
   :header-rows: 1
   :widths: 10 40 10 16 24

   * - Edge
     - Interfaces
     - Pins
     - Layers
     - Placement
   * - west
     - ingress data (``in_*``)
     - 533
     - M4 and M6
     - Most of the edge.
   * - east
     - egress data (``out_*``)
     - 534
     - M4 and M6
     - Move with the edge in the revised outline, keeping order and spacing.
   * - north
     - command, status, metadata in and out (``cmd_*``, ``sts_*``, ``mdi_*``, ``mdo_*``)
     - 334
     - M5 and M7
     - West of 0.95 W.
   * - south
     - register port, clocks, resets, test (``reg_*``, ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``,
       ``scan_*``, ``test_mode``)
     - 121
     - M5 and M7
     - In a window where their wires reach logic without long runs over SRAMs, west of 0.95 W.

On the west and east edges the data bits run from bit 511 at the bottom to bit 0 at the top, with the handshake,
end and tag pins between bits 256 and 255 at the middle of the edge, where their loads along the edge and in the
band at mid-height are nearest. Adjacent pins alternate between the two layers of their edge. The west pins over
most of 183.5 um give one pin about every 0.69 um on each layer, some 14 M4 tracks or 11 M6 tracks apart. West,
north and south pins keep their coordinates in the revised outline.

Power grid
----------

The grid has rails on M1 and M2 along the rows, straps on M5 and M6, with the M5 straps crossing the macros'
M4 supply stripes, straps on M7, and a mesh on M8 and M9 whose M9 straps are the block's supply pins. Signals
route on M1 to M7, so the mesh takes most of M8 and M9: a VDD and a VSS strap of 1.6 um every 5.4 um on each
layer. The SRAM grids keep a halo of 0.54 um, half that of the rows, so that the core's M5 straps cross the rail
of the row beside each macro edge. No power shape below M5 enters the keep-out.

IR drop
-------

Static IR drop is held to 3% of the supply on each rail at this level. The drop of the chip's grid above adds to
it, so the chip's limit is shared between the two levels and this level's share is the 3%. The analysis feeds
each rail at points on the M9 straps at the pitch of the chip's grid, not along whole straps. The chip's grid is
taken to run straps of each rail every 50 um across the block, VDD and VSS 25 um apart, each joined to every M9
strap of its rail that it crosses. That pitch is an assumption until the chip gives its own. Each macro counts
1.5 mW, and the cells take their power from the activity of the sustained workload run.

RTL freeze
==========

The RTL is frozen at commit d4bc0da, with ``STREAMS`` = 2, and the outline is fixed from its netlist (see
Outline). A later change to the RTL needs a reason from a report, a review or a failing test, and is recorded
with that reason in ``runs/``. Both outlines are laid out from the netlist of the RTL as it stands. These changes
have been made since. At commit 2235977 the two stage-1 entries are written as one register per entry, which
sign-off's RTL reader could not map as an array under two gated clocks. It changes no logic
(``runs/008-clock-tree.rst``). At commit 9ae7e94 ``reg_ack`` is gated by the synchronized handshake reset, as
Resets states, because a start state with both halves of the handshake set had kept it high after reset (review
case R23, ``runs/010-power-grid-and-eco.rst``).
At commit 769cad9 the egress output queue became the output register and a ring of three registers behind it,
and the metadata buffers form their counts for every word count that can be pushed or popped. The placed timing
report of run 18 showed ``out_ready`` missing setup at 1,191 queue bits by up to 100.9 ps, and the late word
counts passing through adders into the buffers' counts at -115.8 ps. The ports see the same beats in the same
cycles, and the twelve testbench runs of the RTL give the same figures as before (Runs, record of runs 19 and
20). The in-flight eviction (see Eviction) replaces the wait for a
drained stream, because both eviction runs of the testbench failed the latency limit by up to 11 cycles (review
case R20, ``runs/013-in-flight-eviction.rst``).

At commit 27ebe47 the command port counts every accepted setup until its status word is counted in the status
queue, because refused setups one a cycle during a long ``sts_ready`` stall overflowed the queue (review case
R25, the refused-setup phase of ``+test=protocol``). At commit 8c3f8a8 the egress output register loads through
clock gates enabled by ``out_ready`` instead of a select at each bit, because run 21's placed timing report had
``out_ready`` into that register at -109.8 ps; the testbench runs give the same figures. At commit 316f93b the
selects of the egress ring and output register are registered a cycle ahead, and each ring register loads
through clock gates when a beat lands in it, because the placed timing of the next run had the queue flags into
the ring registers at -115.9 ps behind a chain of 25 buffers; the testbench runs give the same figures.

At commits 60bb94e and 6502a2e ingress marks a beat that can make an extra output beat while it is on the pins
and leaves the next cycle without a transfer, as Latency describes, because two such beats taken two cycles apart
had left the second extra beat 13 cycles after its transfer (review case R22). At commit afab021 the incoming
metadata buffer offers ingress each word in the cycle in which it enters the flop queue and drains its landing
queue two words a cycle, because a separate sector's last data beat had waited two cycles past its metadata and
the beat behind it had left after 13 cycles (review case R26).

At commit 5527ca3 a restored beat is taken as its rows arrive, with its positions formed at stage 3, and
starts its eviction from the pins, because a restored last beat that made two
output beats left its second after 13 cycles in both eviction runs (review case R24, 5 and 3 beats).

At commit 82d9138 the beat layout inserts, checks and removes PI in a last beat that ends inside a sector, as
Betony-PI interface, Sector layout in the byte stream requires, because ``+test=errors`` with seed 5 had kept a
cut-short PI in a stripped command's output (review case R28). At commit 13f96b9 a restore taken before its rows
are registered counts as loading its context in its stage-2 cycle, so that a last beat behind it is marked
(review case R29). At commit f170bff a forwarded restore waits only in the cycle after its own command's
eviction, because a restore whose read had lost its bank waited a second cycle and missed the latency limit in
six eviction seeds (review case R30, ``runs/016-partial-sectors-and-restores.rst``).

The commits from da5420c to 2484db6 shorten the paths that the fixes of R22 and R24 had lengthened (review case
R27), because run 25's placed timing report missed the clock by 227.8 ps. They retime logic without changing
any port: the twelve testbench runs give port traces equal to those before each change, cycle by cycle, apart
from output data while a random-start reset is still asserted. The context row's format entry, with the PI fit,
offset limit, metadata words and sector lengths of every entry, is selected in the row's capture cycle, and an
accepted format write is forwarded into it (da5420c, 826e1e8, 302be40, dc48abc). The pin compares of the
extra-beat look-ahead are registered and joined to the ready after the edge (2547ebe), each context and resume
bank has its own multiplexer for the tag on the pins (2eb5c62), and the stage-1 compares run for both entries
ahead of the entry pointer (4f21541). The command-state lookup chooses a group of sixteen flags first (52ab532,
5e8cdc9). The stream position arithmetic uses prefix adders (b415b4b), and the stage-7 sum is grouped by arrival
(df722b0); a change to the guard compare (7909f4b) was taken out again at 01757af, because it put the placed
netlist over the base outline's utilization bound. The early restore's offset, sectors and PI
byte selects are registered beside its rows (2484db6). The egress, metadata buffers, status queue, realignment
and register port form their late decisions from prepared counts, flags and copies of high-fanout registers
(182fabb, 893503f, e39927e). At commit a7cbc3b each egress ring place became a vector of its own, because the
sign-off RTL check's synthesis took the ring, written through 57 gated clocks, for a memory that it could not
map (``runs/018-signoff-run25.rst``).

Commits eb11aa1 to e55a869 and 5581959 to 682935d retime the context row, the early restore and the stream
bookkeeping, because run 34's placed timing report, on the RTL above, missed the clock by 155.5 ps from the
context macros' read data into the separate-layout flags and by up to 127 ps from the pending entries and the
command state into the stream progress. They change no port: the twelve testbench runs give port traces equal to
those of commit 1765155, cycle by cycle. Each context bank decodes its row's format into a one-hot before the
bank multiplexer (eb11aa1), the restore arithmetic uses prefix subtractions (6537fa8), the beat layout picks its
output bytes from candidates (ed312ae), and an early restore's PI-start borrow is registered with its rows
(e55a869). The stage-2 decision forms each flag for an open and a closed tag and lets the command-state lookup
choose last (5581959), each stream keeps its sector length less one beat (8cac77a), and the first free stream
and the stage-2 positions load a restore's values ahead of the decision (682935d) (``runs/020-retiming-round-two.rst``).

Five defects at the ports were mended after that, each with a testbench phase that failed before the change
(review cases R32 to R36). At commit 912be88 a beat that stops inside a stripped PI holds the output beat that
it completes, because a last beat of PI bytes alone left the command without ``out_last`` and its length error's
flag (R32). At commit 6e00c60 the realignment's assertion on released held beats admits a last beat that ends
inside the PI (R34). At commit 78a9a87 a command is open for the setup and format checks from its first beat's
transfer to its last beat's, because a setup behind a closed command's waiting last beat was refused and a
format write was taken while a first beat waited at ingress (R33). Commit 77a666c extends this to one-beat
commands, which close with their beat, and commit 8c6b97d lets a setup's write wait for a registered mark, so
that the stage-1 take decision stays off the context macros' pins (placed at -207 ps before). At commit 490f8b4 a stream that is still
loading its context can be the victim, and at commit 02a3525 a registered row is kept when the other row is
read again and a restore is taken as its second row arrives, because beats right behind them left after 13 and
15 cycles (R35, R36). The latter also clears a loading stream's insertion flags after an early restore, which
the new phase showed unknown in four-state simulation. At commit b7d5253 the copy and bound assertions of the
egress, metadata buffers and realignment are back, armed once a reset has acted, outside synthesis.

At commit f69514d the resume row written for a command is loaded into the row held for its beat in stage 1, a beat
reads again only the rows that it uses, the input is closed in the cycles of setup writes while a restore can
arrive, and a setup write to the bank of a beat in the skid register waits until the beat has moved. A restore
whose context read had lost its bank to a setup, and whose held resume row its own row write had then dropped,
left 15 cycles after its transfer, and a first beat that lost its read as it left the skid register left 13 cycles
after its metadata (review case R38). The eviction gap is now also left behind a beat that takes the last free
stream, since the new input timing put the four-state run of ``+test=eviction +seed=7`` on a restore right behind
such a beat.

At commit c3809e8 the victim choice takes each stream's stripped-PI hold as it stands after the current edge,
because a first beat right behind the beat that completed a held PI found no victim for a cycle and left after 13
(review case R39). At commit f09cfeb the format check follows the commands that are open at the ports, from the
formats that the beats at ingress read, and a format entry written after a waiting beat's transfer is kept for
it, because writes to formats that no open command used were refused and a write could reach a closed command's
waiting last beat (review case R40).

At commits f5ae987 and cdce8c4 ingress leaves a gap ahead of a separate-layout sector end whose incoming words
or outgoing room would come late (Gaps), because such a beat had waited in stage 1 while ingress went on taking
beats (review cases R31 and R37, the metadata burst and the ``mdo_ready`` stall of ``+test=stalls``).

At commit 090cc03 a last beat at ingress counts as closing a command of its format only if its tag is open, and the
format check is registered, because a protocol-error last beat behind a full status queue let a write through to
a format that an open command used (review case R42). The input closes while a separate-layout sector end waits in
stage 1 for its metadata (Restore), because a beat of two output beats taken behind it into the skid register left
its second 13 cycles after the metadata (R43). The command port also pauses for a beat that enters the skid
register in the cycle of a setup's check, and a restore moving from the skid register whose resume read meets
another command's row write uses its read of the cycle before, because a second setup taken back to back still
took the bank from a moving beat (R38).
