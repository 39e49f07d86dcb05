Betony-PI interface
===================

Betony-PI is seen from outside through six streaming interfaces on ``clk``, a register port on ``reg_clk``,
two resets and the scan ports. Everything on this page is what a user of the block, or a testbench, can
observe. The internal pipeline is described in the specification.

Conventions
-----------

A transfer on a valid/ready interface happens at a rising edge of its clock where both valid and ready are 1.
Valid, once raised, stays raised with its data unchanged until the transfer. Ready may rise and fall at any time.
Byte ``i`` of a data word is bits ``8*i+7:8*i`` and byte 0 comes first in the byte stream. Multi-byte PI fields
are big-endian in the byte stream. Every port is registered inside the block, so no output depends
combinationally on an input.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 678 ps.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous.
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - Ingress data handshake (west edge).
   * - ``in_data``
     - in
     - 512
     - Ingress beat.
   * - ``in_tag``
     - in
     - 11
     - Command tag of the beat.
   * - ``in_first``, ``in_last``
     - in
     - 1, 1
     - First and last beat of a command.
   * - ``in_end``
     - in
     - 6
     - Byte count of the last beat, 0 stands for 64. Ignored on other beats, which carry 64 bytes.
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - Egress data handshake (east edge).
   * - ``out_data``
     - out
     - 512
     - Egress beat. Bytes at and above ``out_end`` are zero.
   * - ``out_tag``
     - out
     - 11
     - Command tag of the beat.
   * - ``out_first``, ``out_last``
     - out
     - 1, 1
     - First and last output beat of a command.
   * - ``out_end``
     - out
     - 6
     - Byte count of every beat, 0 stands for 64.
   * - ``out_error``
     - out
     - 1
     - Set on the beat that carries the last byte of a failing output sector.
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 128
     - Command setup (north edge).
   * - ``sts_valid``, ``sts_ready``, ``sts_data``
     - out, in, out
     - 1, 1, 48
     - Command status (north edge).
   * - ``mdi_valid``, ``mdi_ready``, ``mdi_data``, ``mdi_tag``
     - in, out, in, in
     - 1, 1, 64, 11
     - Separate metadata into the block (north edge).
   * - ``mdo_valid``, ``mdo_ready``, ``mdo_data``, ``mdo_tag``
     - out, in, out, out
     - 1, 1, 64, 11
     - Separate metadata out of the block (north edge).
   * - ``reg_clk``
     - in
     - 1
     - Register port clock, 5.0 ns, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - Register port reset, active low, asynchronous.
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - Register request and acknowledge (south edge).
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 16, 32
     - Access kind, byte address and write data.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is 1.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Both 0 in functional operation, both 1 in scan shift.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chains, meaningful in scan shift only. In functional operation ``scan_out`` is undefined: once the chains are stitched each output follows its chain's last flop.

Command setup
-------------

A setup writes the context of one tag. It must be sent before the command's first data beat, and it takes effect
for every data beat whose transfer comes at least four ``clk`` cycles after the setup's transfer. A context stays
valid for any number of commands of its tag until it is written again.

.. list-table:: ``cmd_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:0
     - Reference-tag seed. The low 32 bits (8-byte PI) or 48 bits (16-byte PI) are the first sector's reference field.
   * - 79:64
     - Application tag.
   * - 95:80
     - Application tag mask, 1 compares that bit.
   * - 97:96
     - Operation: 0 pass, 1 generate (insert), 2 check and pass, 3 check and strip.
   * - 98
     - Reference tag check enable.
   * - 99
     - Application tag check enable.
   * - 100
     - Guard check enable.
   * - 104:101
     - Format index into the LBA-format table.
   * - 110:105
     - Storage-tag width, the number of upper bits of the reference field that stay fixed (0 to 48).
   * - 116:111
     - Metadata offset, the byte position of the PI inside each sector's metadata (0 for PI first,
       metadata size less PI size for PI last).
   * - 127:117
     - Tag.

A setup for a tag whose command is open (from the transfer of its first beat to the transfer of its last) is
refused. The context is left unchanged and a status word with the setup and protocol bits is returned. When a
setup and the first beat of the same tag meet in one cycle, the beat is taken first, so the setup is refused
unless that beat is also the command's last. A setup that meets or follows a command's last beat is accepted, and every beat transferred no later than the setup
is processed with the context that it found.

Formats and PI layout
---------------------

Each of the 16 LBA formats (register ``FORMAT``) gives the sector size S (512 or 4,096 bytes), the metadata size
M (0 to 64 bytes), the layout (extended or separate), the guard (16-bit or 64-bit) and whether PI is enabled.
The PI size P is 8 bytes with the 16-bit guard and 16 bytes with the 64-bit guard.

.. list-table:: PI fields
   :header-rows: 1
   :widths: 25 25 50

   * - 8-byte PI
     - 16-byte PI
     - Field
   * - bytes 0-1
     - bytes 0-7
     - Guard, CRC of the covered bytes.
   * - bytes 2-3
     - bytes 8-9
     - Application tag.
   * - bytes 4-7
     - bytes 10-15
     - Reference field (32 or 48 bits), storage tag in its upper bits.

The 16-bit guard is the T10 CRC-16 (polynomial 0x8BB7, initial value 0, not reflected, no final XOR; check value
0xD0DB for the ASCII string "123456789"). The 64-bit guard is the NVMe CRC-64 (polynomial 0xAD93D23594C93659,
reflected, initial value and final XOR all ones; check value 0xAE8B14860A799888).

A command processes PI when its operation is not pass, its format has PI enabled, M is at least P, and the
metadata offset O satisfies O + P <= M. Otherwise the command passes data and metadata unchanged, with no checks.
The covered bytes of a sector are its S data bytes followed by the O metadata bytes ahead of the PI.

Sector layout in the byte stream
--------------------------------

In the extended layout each sector's metadata follows its data in the data stream. In the separate layout the
data stream holds data only, and each sector's metadata travels on ``mdi`` and ``mdo``.

.. list-table:: Bytes of one sector
   :header-rows: 1
   :widths: 22 26 26 26

   * - Operation
     - Extended input
     - Extended output
     - Separate ``mdi``, ``mdo``
   * - pass, or PI not processed
     - S + M
     - S + M, unchanged
     - M, M unchanged
   * - generate
     - S + M - P (no PI)
     - S + M, PI inserted at S + O
     - M - P, M with PI inserted at O
   * - check and pass
     - S + M
     - S + M, unchanged
     - M, M unchanged
   * - check and strip
     - S + M
     - S + M - P, PI removed
     - M, M - P with PI removed

Sectors follow each other with no gap, so a sector may start and end anywhere in a beat. Output beats are packed,
so every output beat of a command carries 64 bytes except its last one and a residue beat (see eviction). A
command whose last beat ends inside a sector has a length error. Its partial sector is processed as far as its
bytes go (a PI whose covered bytes were all sent is inserted, a PI that was received whole is checked, received PI
bytes are removed by a strip), and the command's last output byte is flagged. In the separate layout the source
sends no metadata for a partial sector.

Reference field and checks
--------------------------

For the ``n``-th sector of a command (``n`` = 0 for the first), with W = 32 or 48 the field width and T the
storage-tag width (taken as W when larger), the expected reference field is the seed's low W bits with the low
W - T bits replaced by (seed + n) modulo 2^(W-T). Generate writes the guard, the context's application tag and that
reference field. A check compares each enabled field.

- Guard error: the received guard differs from the CRC of the covered bytes.
- Application tag error: received and context application tags differ in a bit that the mask selects.
- Reference tag error: the received reference field differs from the expected one.
- Escape: a received application tag of 0xFFFF turns every check of that sector off.

Data beats
----------

Beats of different commands may interleave at any beat boundary, and a command may pause at any beat boundary. The
source must keep these rules, which the testbench asserts.

1. A data beat with ``in_first`` = 0 belongs to an open command. Each command's last beat has ``in_last`` = 1.
2. While ``STREAMS`` check-and-strip commands each have a sector whose covered bytes have been sent but whose PI has
   not been sent completely, the source sends only beats of those commands. The block cannot evict such a command
   until the PI has been sent, and may hold its last complete output beat until then, so any other command would
   wait for ever.
3. Separate layout: each sector's metadata is sent on ``mdi`` in whole sectors, in the order in which the sectors'
   last data beats are sent, across all commands. The source never holds back a data beat until later metadata has
   been accepted, and never holds back metadata until a later data beat has been accepted.

A beat that breaks rule 1 (no open command and ``in_first`` = 0), and a first beat for a tag that is already open,
is a protocol error. The beat is consumed and produces no output, a status word with the protocol bit is returned
for its tag, the first-error log records it, and an open command of that tag carries on unaffected.

Egress
------

Each command's output beats leave in order, with ``out_first`` on the first and ``out_last`` on the last. Beats of
different commands interleave in the order in which they were processed. ``out_error`` is set on the beat that
carries the last byte of an output sector that had an enabled check fail (not escaped), and on a command's last
beat when it ends inside a sector. In the separate layout a sector's last byte is its last data byte.

Latency is counted from the transfer of the input beat that carries an output byte (or, for a stripped output beat
that ends where a PI begins, the input beat that completes that PI) to the transfer of the output beat
that carries it. An inserted PI counts from the input beat that carries its sector's last covered byte. In the
separate layout the count starts at the later of that transfer and the transfer of the last ``mdi`` word that the
beat's sector needs, since the block holds a sector's last data beat until then. With ``out_ready``, ``sts_ready``
and ``mdo_ready`` held at 1, every output beat leaves at most 12 cycles after its input beat. A residue beat is
outside this limit and leaves ahead of its command's next output beat. A beat leaves after 11 cycles when nothing
is ahead of it in the expansion buffer, and the second output beat made from one input beat (an inserted PI, or a
held beat released) leaves after 12. Ingress leaves a gap in the input wherever a following beat would otherwise
have to wait more. When an ``out`` beat is first held by ``out_ready`` = 0, ``in_ready`` falls one cycle later and
stays low while ``out_ready`` = 0 holds a beat and until the expansion buffer is empty and at most one beat is
left in the output registers, so ingress takes only the beats in flight. After ``sts_ready`` or ``mdo_ready`` has
been low, ingress leaves gaps until the buffers behind them have drained. In both cases the limit holds again for
beats transferred after that. A beat transferred behind a sector's last data beat that waits for its metadata
counts from that metadata too, since ingress keeps beats in order.

Streams and eviction
--------------------

The block keeps up to ``STREAMS`` commands in flight, one per stream. A beat of a command that has no stream takes
a free one. When none is free, the least recently used stream with no held output is evicted, even with beats of
its command still in the pipeline. Its running state is saved once those beats have passed, any partial output
beat (residue) leaves behind them as a short beat with ``out_end`` giving its byte count, and the command's next
beat restores the state. A beat with ``in_first`` = 0 whose tag has no stream can evict a stream even when it
turns out to be a protocol error. Eviction holds ingress for one cycle, and the write of the saved state holds
``in_ready`` low for one cycle about ten cycles later. A command whose stream was evicted in the middle of a PI
that is split across two beats keeps its partial PI comparison, so the result is the same as without eviction.

Separate metadata
-----------------

``mdi`` words carry each sector's metadata bytes in order, eight to a word, and a sector's metadata starts in a new
word, so a sector uses ``ceil(n/8)`` words for ``n`` bytes (none for ``n`` = 0). Unused bytes of a sector's last
word are ignored on ``mdi`` and zero on ``mdo``. ``mdi_tag`` must equal the sector's command tag. A mismatch flags
the sector, is logged as a protocol error and sets the protocol bit of the command's status.

The block holds a sector's last data beat at ingress until all of that sector's metadata words are in the incoming
buffer. The incoming buffer takes up to 276 words (16 in flops, 256 in SRAM and 4 in its landing queue) ahead of
their data, fewer when the words in SRAM span more than 32 runs of equal tags. Metadata that is at most 16 words
ahead of its data keeps the full rate. ``mdo`` carries each output sector's words, in the order of those sectors'
last output beats, with ``mdo_tag`` set to the command's tag. The order between ``mdo`` words and ``out`` beats is
free. A stall on ``mdo`` stops ingress before the outgoing buffer can overflow, so nothing is lost.

Status
------

One status word is returned for each command, after its last beat has been processed, in the order of those last
beats. A protocol error returns a status word of its own in the same order, and a refused setup returns one too.
Both are logged as protocol errors. Their words give 0 in every field but the tag and the protocol and setup bits,
and ``ERROR_LOG1`` gives sector index 0 for them. Refused-setup words keep their own order, and their place among
the command words is free.

.. list-table:: ``sts_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 10:0
     - Tag.
   * - 11
     - Guard error in some sector.
   * - 12
     - Application tag error in some sector.
   * - 13
     - Reference tag error in some sector.
   * - 14
     - Length error, the command ended inside a sector.
   * - 15
     - Protocol error (discarded beat, metadata tag mismatch, or refused setup).
   * - 16
     - This word answers a command setup.
   * - 32:17
     - Sectors completed.
   * - 45:33
     - Bytes of the partial sector at the end as sent on ``in_data``, so data bytes only in the separate layout (0
       for a whole number of sectors).
   * - 47:46
     - Operation as executed (0 when PI was not processed).

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The master raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable, and keeps them so until it sees ``reg_ack`` high. The block performs the
access in the ``clk`` domain and raises ``reg_ack`` (with ``reg_rdata`` for a read) within 12 ``reg_clk`` cycles.
The master then lowers ``reg_req``, and the block lowers ``reg_ack`` within 12 ``reg_clk`` cycles. A new request
may start once ``reg_ack`` is low. Addresses are byte addresses of 32-bit registers, ``reg_addr[1:0]`` is ignored,
unmapped addresses read as 0 and ignore writes. ``rst_n`` sets every register to its reset value.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 14 8 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - R
     - fixed
     - 0x42504901.
   * - 0x0004
     - ``CONFIG``
     - R
     - fixed
     - [3:0] ``STREAMS``, [15:8] number of formats (16).
   * - 0x0008
     - ``STATUS``
     - R, W1C
     - 0
     - [0] a format write was refused because the format is in use, [1] a format write was refused because M
       exceeds 64. A format write refused for both reasons sets both bits. Sticky, cleared by writing 1.
   * - 0x0010
     - ``ERROR_LOG0``
     - R
     - 0
     - First error since the log was cleared: [10:0] tag, [11] guard, [12] application tag, [13] reference tag,
       [14] length, [15] protocol, [31] valid.
   * - 0x0014
     - ``ERROR_LOG1``
     - R
     - 0
     - [15:0] sector index of the first error within its command, [31:16] number of errors since the log was
       cleared, saturating at 65,535.
   * - 0x0018
     - ``ERROR_CLEAR``
     - W
     - 0
     - Any write clears the log and the count. Reads as 0.
   * - 0x0100 + 4k
     - ``FORMAT[k]``
     - R, W
     - 0
     - k = 0 to 15. [0] sector size (0: 512, 1: 4,096), [7:1] metadata bytes M (0 to 64), [8] layout (0:
       extended, 1: separate), [9] guard (0: 16-bit, 1: 64-bit), [10] PI enabled. Other bits read as 0. The
       reset value 0 selects 512 bytes, M = 0, extended, the 16-bit guard and PI disabled.

Errors are logged in the order of the ``out_error`` flags and status words on the ports. A logged event is one
failing sector, one length error or one protocol error. A sector is one event, with the bits of all its causes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Setup for an open tag, or in the same cycle as that tag's first beat (unless that beat is also the last)
     - Refused, context unchanged, status with setup and protocol bits.
   * - Setup and a data beat reading the same context bank in one cycle
     - The setup is written first, the beat waits one cycle at ingress. Neither is lost.
   * - Eviction of a command and a beat of that command in the next cycle
     - The beat waits for a stream and restores the state that the eviction saved.
   * - Resume row write and a read in one bank of the resume memory
     - ``in_ready`` is low in the cycle of the write. A read for a beat already at ingress is repeated in the
       next cycle.
   * - Format write while a command that uses the format is open, or while a first beat reads it
     - Refused, entry unchanged, ``STATUS[0]`` set. A command uses its format from its first beat's transfer
       to its last beat's. A write taken after that does not reach the command. A format write can hold
       ``in_ready`` low for a few cycles while the block reads the formats of the beats at ingress.
   * - Error logged in the cycle in which the log is read
     - The read returns the log as it was before that cycle. The error appears in the next read.
   * - Error logged in the cycle of ``ERROR_CLEAR``
     - The clear acts first, so that error is the first one of the new log.
   * - Read and write of one single-port SRAM in one cycle
     - Never issued. The context and resume memories serialize as above, the metadata buffers alternate their
       SRAM between write and read, and the expansion buffer alternates banks by entry with a flop buffer for a
       read and a write that fall on one bank.
   * - ``mdo`` word and the ``out`` beat of the same sector
     - Order free.
   * - Status word and the ``out_last`` beat of the same command
     - Order free.

Resets
------

Each reset is synchronized, on assertion and on release, by a two-flop synchronizer in each clock domain. In
``test_mode`` the synchronizers are bypassed.

- ``rst_n`` resets the core: pipeline, streams, the 2,048-bit command state, credits, queues, the expansion buffer's
  control, the status queue, the LBA-format table, the first-error log, and both halves of the register handshake.
  Memory contents are not cleared, and the command state makes them unreachable until rewritten.
- ``reg_rst_n`` resets both halves of the register handshake only. Traffic, formats and the log are untouched.

Either reset must be held low for at least 20 ns (four ``reg_clk`` periods), which covers two synchronizer stages,
the clock-gate latch and one reset cycle in the slower clock. Every ready and valid output, and ``reg_ack``, is
the output of its register ANDed with the inverse of its domain's synchronized reset, so it is 0 in every cycle in
which that reset acts, and no transfer is taken into logic that is being reset. The synchronized core reset acts
from the second or third ``clk`` edge after ``rst_n`` falls until the second or third edge after it rises. The
readies rise within 8 ``clk`` cycles after that. A register access in progress when either synchronized reset acts
is abandoned with ``reg_ack`` low, and a write may or may not have taken effect, so the master repeats it. Every
write but those to ``STATUS`` and ``ERROR_CLEAR`` is idempotent. A repeated clear of either also drops errors
that were flagged or logged between the two writes. If ``reg_req`` is still high when both resets have ended, it
is served as a new request. Contexts in SRAM keep their contents through a reset.
