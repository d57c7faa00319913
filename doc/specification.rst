Specification
=============

Laburnum-SER is the message serializer of the RPC offload chip. It walks an
object graph in host memory and streams its encoding to the transport engine in
the protocol-buffer wire format: field tags, base-128 varints, zigzag signed
integers, and length-delimited strings and submessages ("Datacenter Tax Cuts:
Improving WSC Efficiency Through Protocol Buffer Acceleration", Section III).
Like the serializer in "HGum: Messaging Framework for Hardware Accelerators",
Section III-A, it emits fields in schema order as a stream of fixed-width beats,
but it fetches the fields itself by following the pointers of the graph. The chip
carries eight of these blocks, one per host queue group.

Everything that is seen at the ports and registers is given in
*Ports and registers*. This page gives the design behind it: the units and their
pipelines, the figures that the testbench measures, and the floorplan and clock
structure on ASAP7.


Level, clocks and modes
-----------------------

The block is one flat level, ``laburnum_ser``. An estimated 80,000 instances fit
one level, since sign-off handles about 110,000 synthesized cells in one ASAP7
level, so no partition is hardened and the level's own timing is the flat
timing.

===============  ======================================================================
Item             Value
===============  ======================================================================
``core_clk``     689 ps (1.45 GHz), timed at SS, 0.63 V, 100 C and at FF, with 20 ps
                 of setup and 8 ps of hold uncertainty
``fabric_clk``   2.0 ns (500 MHz) for the AHB-Lite side only, asynchronous to
                 ``core_clk``, with 60 ps of uncertainty
``func``         functional mode, ``scan_en`` = 0 and ``test_mode`` = 0
``shift``        scan shift, both clocks at 5.0 ns (200 MHz), ``scan_en`` = 1 and
                 ``test_mode`` = 1
OCV              5% early and late derates on every path
===============  ======================================================================

The SRAM views have a typical corner only, so every timing figure that involves a
macro is an estimate. To keep some margin for this, the constraints give the
macros' delays and setup checks a derate of 10% at every corner. The timer takes
it in place of the 5%, not on top of it.

The two clocks meet only in the schema loader. A schema access crosses into the
core domain with a four-phase request and acknowledge, each passed through a
two-flop synchronizer (``sync_bit``), while the access and its response wait in
held data registers on either side. There is no FIFO. The STATUS bits come back
through synchronizers of the same kind. The paths between the clocks are bounded
by a maximum delay of one ``core_clk`` period, without clock latency and without
a hold check.


Resets
------

Every control register resets synchronously from its domain's synchronized
reset, because no ASAP7 scan flop has an asynchronous reset. Storage and data
registers that are always written before they are read (queue entries, captured
beats, held requests and the port data registers) have no reset. Each raw reset
pin is synchronized into both clocks by a ``reset_sync``, four in all, so that
either reset clears both sides of the crossing. A ``reset_sync`` asserts
asynchronously into two flops and then passes through two further flops without
reset, so the reset that the logic sees is synchronous to its clock at assertion
as well as at release. Only the synchronizers see the raw pins. They are not
scanned, and ``test_mode`` bypasses them, so that in test mode the logic
leaves reset at the first rising edge of its own clock after the pin is
released. Every clock gate ORs its enable with its domain's reset, so that gated
registers take their reset values.

A reset of the core domain alone drops all command, walker, buffer and output
state and every type valid flag, and clears the core side of the crossing. The
AHB side keeps running and refuses accesses to the schema while the core is in
reset. A reset of the fabric domain alone clears the AHB side and both sides of
the crossing, and drops a schema access in it. Commands and output in the core
domain continue. SRAM contents survive both. The outcome at each port is given
in *Ports and registers*.


Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 46

   * - Unit
     - Modules
     - Clock
     - Role
   * - command input
     - ``cmd_queue``
     - core
     - port register and two queue entries
   * - walker
     - ``walker``, ``walker_pass`` (two), ``ar_issue``, ``length_cache``
     - core
     - depth-first traversal for both passes, stacks, length caches, AR issue and pointer chase
   * - read buffer
     - ``read_buffer``
     - core
     - R capture, line reservation, read-data banks
   * - schema store
     - ``schema_store``
     - core
     - schema banks, type table, read arbitration
   * - schema loader
     - ``schema_loader``
     - fabric and core
     - AHB-Lite subordinate, register map, crossing, readback
   * - field extractor
     - ``field_extractor``
     - core
     - up to ``LANES`` values a cycle from buffered lines
   * - encode lanes
     - ``encode_lane`` (``LANES`` instances)
     - core
     - tag, varint, zigzag, fixed and length-prefix bytes
   * - byte packer
     - ``byte_packer``
     - core
     - compacts lane bytes and string data into 256-bit beats
   * - output stream
     - ``out_stream``
     - core
     - output buffers and the output handshake
   * - wrappers
     - ``clock_gate``, ``sync_bit``, ``reset_sync`` and the memory wrappers
     - either
     - one kit cell or macro behind each module

``LANES`` is 4. It is a package constant, and the top module has no parameters.
The RTL is built and verified for 4 lanes only. The lane of a field is its index
mod 4 within its block of descriptors and the packer merges exactly four lanes,
so other values of ``LANES`` are not supported by this revision. The sizing rule
keeps 4 because synthesis gave 80,828 cells besides the 17 macros in the fifteenth
whole sign-off run (commit ``d7aef20``), well below the 100,000 at which fewer
lanes would be needed. String data moves at 8 bytes a lane, so at
8 times ``LANES`` (32) bytes a cycle.

A command leaves the queue only while no schema write waits, the length pass is
idle and the hand-off register to the emit pass is empty. It then reads its type
entry, with the type taken from bits 71:64 of the command. Every command makes
this one type-table read, malformed ones included, but a malformed command reads
no memory. Each command also takes the next of the two length caches, which
alternate with every command, flat ones included.

A command whose type has message fields first runs the length pass. The root is
not length-prefixed, so the length pass uses the root's descriptors only to find
its message fields, and sizes the subtree below each one. It walks depth-first,
adds up the encoded size of each field, and on leaving a submessage writes the
size at the submessage's pre-order number. The partial size of an open level
stays in its length-cache word while the pass is inside a child. A command whose
type has no message fields skips the length pass. A command then waits in the
hand-off register, and the emit pass takes it from there in one of two ways.
When the emit pass is idle, it takes the command at once, sends ``SLOT_START``
and opens the root. While it emits the message before, it can open the root of
a flat command early and move to it as that message ends (see `Next root`_).
The command then leaves the hand-off register in the cycle of the move, so the
front never holds more than one command beyond the one being emitted, and the
length caches still alternate in command order. The emit pass switches to the
command's length cache in the same cycle.

The emit pass then walks the same graph in the same order. It sends slots to the
field extractor, takes each submessage's size from the cache for its length
prefix, and sends every line of string data as a slot of its own, which the
extractor aligns and the lanes pass through as raw bytes. The length pass of the
next command runs beside the emit pass of the current one, and messages leave in
command order.

The four schema banks are single-port. An AHB access has the first claim on
them, then the emit pass, then the length pass. The emit pass can read all four
banks in every cycle, which lets four lanes take one field a cycle each, and the
length pass uses the cycles that the emit pass leaves free. A schema write waits
in the crossing while any command is active, from its type-table read to its
last output beat, and no command starts while a write waits. The write is
performed once its wait has been signalled for two cycles and no command is
active. The two cycles let a command that started just as the write arrived be
counted as active first. This holds for flat commands too, so every command uses
the schema as it stood when it started. A root that is opened early belongs to a
command that has already left the queue and read its type entry, so it is
active, and opening the root starts no command. A write that arrives while such
a root is open waits for that command's last beat like any other.

The read buffer reserves arlen + 1 lines for each read. It records the
reservation in the cycle after ``ar_issue`` accepts the read, still before the
read's first beat can be captured, so ``m_axi_rready`` can stay high. The emit
pass may hold at most 48 lines and the length pass 16, so neither pass can
starve the other, and at most 16 reads are outstanding in total. A line is
freed only after the extractor has read the last slot that needs it, and a
pass's quota sees a freed line two cycles after its release, which can only
delay a read.

A string needs enough lines in flight to cover the memory latency. A line of
string data returns to the emit pass's quota 41 cycles after ``ar_issue``
accepts its read, plus its place in the burst:

=====================================================  ======
Step                                                   Cycles
=====================================================  ======
accept to the address transfer                         1
memory latency, to the transfer of the first beat      32
R capture register                                     1
string line queue                                      1
emit slot register                                     1
extractor slot register                                1
extractor read issue                                   1
release register                                       1
quota count                                            2
total                                                  41
=====================================================  ======

To move one line a cycle, the pass accepts a burst of four lines every four
cycles. When it accepts one, the ten bursts accepted 4 to 40 cycles earlier
still hold their lines, so a string needs 4 x ceil(41 / 4) = 44 lines. With a
latency of L cycles and bursts of B lines this is B x ceil((L + 9) / B). The
emit pass's quota of 48 leaves 4 lines beside a string for the visits, which is
enough for a one-line object. When the visits hold more, the pass releases
their lines around the string (see `Visits`_).


Walker
------

Visits
~~~~~~

Each pass has at most two visits open: the object that the walk is in, and
either the child that the pass has already chased from it or, in the emit pass
only, the root of the next command (see `Next root`_). A visit reads all of its
object's lines, in bursts that end at a 128-byte boundary or at the object's
last line. Its registers hold the type entry, the line address, the depth, the
map from object line to buffer line, the mask of buffer lines that it holds, the
count of lines that have arrived, and the object's first line, whose leading
bytes are the presence bits. The first line is copied from the R capture
register as it arrives, so presence bits never take a read-data bank cycle, and
a pointer in the first line stays in place for the chase. A visit counts as
resident from the cycle after its last line has arrived until it is opened
again or read again after a string, and the walk decodes a block of
descriptors only while its visit is resident.

When the pass chases a child, it pushes the parent's frame onto its stack:

=======  ============  ====================================================
Bits     Field         Content
=======  ============  ====================================================
42:0     line          line address of the parent object
52:43    field         index of the MESSAGE descriptor that was entered
60:53    type          type of the parent
63:61    spare         zero
=======  ============  ====================================================

When the walk reaches the chased field, the pass descends. It releases the
parent's lines and moves the walk to the child's visit. On return it pops the
frame and reads the parent's type entry again. It reads the parent's lines again
only if descriptors remain after the field that was entered, and the parent's
presence bits come back with its first line. The root takes no frame. The length
pass keeps the pre-order number of each open level in a 64 by 8-bit register
array beside its stack, because the number does not fit the frame.

The emit pass also releases its visits' lines around a long string. It does so
when its open visits hold more than the 4 lines that a string leaves (see `Units and
data flow`_), and the string's lines do not fit in the rest of the
quota beside them. The visits are the walk's object, which is resident, and the
child chased from it, if any, whose lines may still be arriving. The string's
reads start at once, and right after the string's ``SLOT_FIELDS``, ahead of
its first chunk, the pass sends one ``SLOT_RELEASE`` of the lines that both
visits hold. The extractor frees them after the string's
``SLOT_FIELDS`` and every slot before it. Each released visit keeps its type
entry, line address, depth, decisions and presence bits, and its mask is
cleared. A line of the chased child that arrives after the release is not
recorded in the visit. The pass frees it directly in the read buffer in the
cycle after its capture, because no slot refers to it. A released visit is marked to
be read again, except the walk's object when no descriptor follows the string.

Once the string's last read has been requested, the pass reads the marked
visits again, the walk's object first and then the child. A visit is read again
only once every beat of its earlier reads has arrived, and its count of arrived
lines then starts again from zero, through the same bursts as when it was
opened. The new beats refill its line map, mask and presence bits. After the
string's last chunk, the pass clears the descriptor queue and the B2 register
and fetches the walk's descriptors again from the field after the string. As
before, the walk decodes a block only while its visit is resident, so every
field of these blocks takes its line from the new map. While a visit is marked,
the scout reads no pointer back from its lines, and a candidate in it stays open
until its line is captured again. The length pass never reads string data,
since it sizes a string from its header, so it never releases lines around one.

Descriptors and slots
~~~~~~~~~~~~~~~~~~~~~

A pass fetches descriptors in aligned blocks of four, one from each bank, into a
three-entry queue. The head block is decoded with presence and placement
applied, and its fields are classified in the B2 register. Lane k carries the
descriptor whose index is k mod 4 within the block, so a slot never spans two
blocks, and a field that is absent leaves its lane invalid.

The emit pass sends the extractor a stream of slots:

================  =========================================================
Slot              Content
================  =========================================================
``SLOT_START``    opens the message and carries its request ID
``SLOT_FIELDS``   either the present scalar fields of one block, which a
                  chosen MESSAGE field with its size can close, or one STRING
                  field with its length
``SLOT_STRING``   one chunk of string data, which lies within one 32-byte
                  line, and the release of that line
``SLOT_RELEASE``  buffer lines to free once the slots before it are read
``SLOT_END``      ends the message with its status
================  =========================================================

Every slot also carries a next bit. A ``SLOT_FIELDS`` or ``SLOT_START`` with
the next bit ends the open message with status OK, frees the lines of its
release mask after the reads of the slots before it, and opens the message whose
request ID it carries. After a move, the first ``SLOT_FIELDS`` of the new
message carries the next bit, with the old root's lines as its release mask. If
the pass has no ``SLOT_FIELDS`` ready, it sends a ``SLOT_START`` with the next
bit instead, in the first cycle in which it sends no other slot, and its
``SLOT_END`` waits for it. The message before the move sends neither
``SLOT_END`` nor the ``SLOT_RELEASE`` of its root, so the walk goes from one
body to the next with no slot cycle between them. A message that follows an
idle emit pass still starts with ``SLOT_START``, and one that ends with an error
still ends with ``SLOT_END``.

A STRING field gets a ``SLOT_FIELDS`` of its own, then one ``SLOT_STRING`` for
each line of its data. A chosen MESSAGE field closes its slot and is followed by
a ``SLOT_RELEASE`` of the parent's lines. When no next root is open,
``SLOT_END`` is sent as soon as the root's last slot is out, and the root's
lines are released in one ``SLOT_RELEASE`` after it, so that the last beat
leaves early. The slots pass
through a slot register with one spare entry, so that the extractor's ready
does not reach the walk.

Next root
~~~~~~~~~

The emit pass opens the root of the command in the hand-off register in its
second visit while it still emits the message before, when all of these hold:

* the command's status is OK and its type has no message fields,
* the type of the current root is known to have no STRING field,
* the walk is in the current root, the scout has decided every MESSAGE field of
  the root and no child is chased, so the second visit stays free,
* every burst of the current root has been requested.

The open takes the type entry from the hand-off register, so it needs no
type-table cycle, and requests the root's bursts through the pass's read
request register. A root with message fields is opened only from idle, so that
its chases never wait for the end of the message before it.

No string of the current message may start while the next root is open, so
that the next root's lines and blocks never meet the release of lines at a
string. The pass keeps a flag for each of the 256 types. A flag is set when a
root of its type has been walked to its end with status OK and without a STRING
descriptor among the root's descriptors, and every flag is cleared at a core
reset and in every cycle in which a schema write waits. A write is performed
only after it has waited for two cycles, so no flag set before the write
survives it. The first message of a type after a reset or a schema write
therefore ends without an early root.

Once every block of the current root has been granted, the fetch goes on to the
next root's descriptors. Each queued block records its visit and is decoded with
that visit's presence bits and line map. A block of the next root enters the B2
register only in the cycle in which the walk moves to it. Both roots are at
depth 0 and neither has a MESSAGE field left to decide, so the block is
classified as it would be after the move.

The walk moves to the next root in the cycle in which the current root's last
block leaves B2 with its slot, or in the first cycle after that in which no
block of the current root remains, provided that the opening of the previous
move has been sent (see `Descriptors and slots`_). The move does not wait for
the next root's lines. In that cycle the pass takes the command from the
hand-off register, the walk moves to the second visit, the pre-order count is
cleared, and the mask of the current root's lines moves from its visit into the
release register, so the first visit holds no line and becomes free for the
root after the next one.

An error response on a beat of the open next root is recorded against that
root and does not end the current message. The walk then moves to the root as
usual and ends its message at once with a memory error and zero bytes. When the
current message ends with an error, the open root is dropped with it: the pass
drains every outstanding read, its own and the next root's, releases every line
that it holds and goes idle. The command is still in the hand-off register, and
the pass then takes it as from idle, so it reads the root's lines a second time.

Reads
~~~~~

Each pass has one read request register. It takes the bursts of a visit first,
whether the visit is being opened or read again, then a string read, and a chase
only when no string read is ready and no released visit waits to be read again.
A released visit is read again only once the string's last read has been
requested, so that its bursts do not take lines from the string. ``ar_issue``
serves the two passes in turn and accepts one read every other cycle, when the
read fits the pass's quota and the pool of free lines and fewer than 16 reads
are outstanding. A string read is the exception. While one waits in the emit
pass's request register, the length pass's reads wait too, because a string
moves a line a cycle and every other beat on the R channel takes a cycle from
it. The emit pass's current message never waits for the length pass, which works
on the next command, so this wait cannot deadlock. A length pass that runs
beside a long string therefore reads its lines after the string's last read.

The emit pass frees lines in two ways. Lines that a slot may need are freed by
the extractor, after the slot's reads (``SLOT_STRING``, ``SLOT_RELEASE``). Lines
of a released child that arrive after the release are freed by the pass itself,
through its own release port into the read buffer, like the length pass's
lines.

The lines that a pass holds until its walk moves on are those of its two visits,
at most 32. The emit pass's other lines carry string data, which the extractor
frees without waiting for the walk, so at least 16 of its 48 lines always come
free for the next burst of a visit, a string or a chase, and the pass cannot
hold up its own reads. The length pass frees its parent's lines when its walk
descends at the chosen field, and the descent does not wait for the child's read
to be accepted, so the child's read then fits the quota. The two quotas add up
to the 64 lines of the buffer, so a read that fits its pass's quota always finds
free lines in the pool.

Sizing
~~~~~~

The length pass sizes one field a cycle through its read port, in six steps:
read, extend, varint size, field size, and the sum into the open level in two
halves, the lower 16 bits first and the upper 16 bits with the carry a cycle
later. Each field carries the parity of its level's depth through the steps,
and its size goes into the partial-size register of that parity, one of two.
The chosen MESSAGE field's tag is sized like a field without a value, so a
descent does not wait for the sizer. The walk moves to the child as soon as the
sizer has read the parent's last field from its line, so that the parent's
lines can be released. It clears the child's register and leaves the parent's
partial size pending, to be written at the parent's pre-order number once no
field of the parent's parity is left in the sizer. Only one size can be
pending, so a descent waits while the one before it is still pending, and
writes to the cache take the pending size first. On return the walk waits until
the sizer is idle, writes the child's size, reads the parent's sum back into the
parent's register and adds the child's length prefix and size.

A length-cache word holds two sizes, that of an even pre-order number in bits
31:0 and that of the odd one after it in bits 63:32. The write mask of the
regfile is tied to all ones, so every size write is a read-modify-write of its
word. The cache reads the word in the cycle after it
takes the write, keeps the other half and merges the new size in the next cycle,
and writes the word in the cycle after that. A write therefore holds the length
pass's cache for four cycles, and the cache takes its next access in the fifth.
A read holds it for three, with the size in the third. A descent leaves its write
pending and goes on, but on a return the read of the parent's sum waits for the
write of the child's size, so a return spends at least seven cycles on the cache. The
emit pass reads the other cache through that cache's own read port, one size a
cycle, and never waits for the length pass.

Errors and limits
~~~~~~~~~~~~~~~~~

The first read of a descriptor, by the scout or by the fetch, reports a bad
placement. The nesting and submessage limits (a 65th level, the 257th
submessage) are checked at the chase, and the size limit on every partial sum.
The scout reads descriptors and pointers ahead of the emitter, so an error can
end the message before fields that lie ahead of the failing one. The message is
still a prefix of the correct encoding.

On an error the emit pass sends ``SLOT_END`` at once, after the opening of a
move that is still to be sent. After the command's outstanding reads have
returned, every line that the pass still holds is released. An error found by the length pass gives a message of zero bytes. The
walker checks the response of every beat of its pass, including the beat that
the pointer chase snoops. A beat of an early next root ends the next message,
not the current one (see `Next root`_).


Emit pipeline
-------------

The emit path is pipelined for the 689 ps period. A stage between flops has
about 537 ps for logic and wire, a stage that starts at an SRAM output about
368 ps, and a stage that ends at an SRAM input about 496 ps. The budget is taken
at the slow corner with the constraints' derates:

=====================================  ============  ============  ============
Item (ps)                              Flop to flop  SRAM to flop  Flop to SRAM
=====================================  ============  ============  ============
period                                 689           689           689
setup uncertainty                      20            20            20
clock paths                            10            10            10
launch                                 63            240           63
capture setup                          12            12            55
kept for the kit update                20            20            20
OCV, 5% of the logic and wire          27            19            25
left for logic and wire                537           368           496
=====================================  ============  ============  ============

The launch is the LVT flop's clock to Q of 60 ps with the 5% late derate, or the
SRAM access of 218 ps with the macros' 10%. The capture setup is the flop's 12 ps,
which the constraints do not derate, or the SRAM input's 50 ps with the macros'
10%. The clock paths row is the 5% late derate on the launch clock and the 5%
early derate on the capture clock over the part of each path that the two do
not share, taken as about 100 ps each. It is an estimate, and so is every
figure in the two SRAM columns, because the SRAM views have a typical corner
only. If the two derates on a macro were multiplied, the access would count
252 ps and an SRAM-to-flop stage would keep about 357 ps.

At SS an LVT inverter with a fanout of four takes about 20 ps, so a
flop-to-flop stage holds about 27 such delays.

The stages of the emit path, each named with the register or memory that it
ends in, are these:

=====  ==================  ======================  ==========================================
Stage  Name                Ends in                 Work
=====  ==================  ======================  ==========================================
1      descriptor fetch    schema bank address     the pass addresses an aligned block of four
                                                   descriptors, one in each bank
2      schema read         descriptor queue        the block leaves the banks into a
                                                   three-entry queue
3      field decode        B2 register             presence and placement are applied and
                                                   object lines are mapped to buffer lines
4      slot                emit slot register      the block is classified and a slot formed
5      extractor slot      extractor slot          the extractor takes the slot
                           register
6      read issue          read registers          the conflict schedule picks the lanes
                                                   served and sets their bank addresses
7      buffer read         read-data bank address  the read-data banks are read
8      data                item queue              words are selected and extended by kind,
                                                   and string bytes are aligned to byte 0
9      lane input          lane input register     zigzag and the choice of encoding
10     lane lengths        lane length register    varint length of the value and length of
                                                   the tag
11     lane bytes          lane output register    the tag and value bytes are formed, 15 at
                                                   most
12     packer compaction   item register           the lanes' bytes are compacted by prefix
                                                   sums of their counts
13     packer window       92-byte window          the item is appended behind the bytes that
                                                   the window keeps
14     packer beat         beat register           a 32-byte beat is taken out of the window
15     buffer write        output buffers          the beat is written
16     buffer read         output buffer address   the next beat is read
17     prefetch            prefetch queue          the beat enters a three-beat queue
18     port                ``out_data`` register   the keep mask is formed and the bytes
                                                   beyond it are cleared
=====  ==================  ======================  ==========================================

The slot bus crosses the macro row between the emit slot register in the north
band and the extractor's slot register in the south band.

The extractor holds one slot at a time. In each cycle it serves every lane whose
value word lies in a bank that no earlier lane of the slot needs in another
line, and leaves the others for the next cycle. Lanes that need the same word of
one line share its read, and a STRING or MESSAGE lane carries its length instead
of a read. A ``SLOT_STRING`` reads the banks that hold its chunk and gives each
lane 8 bytes of it, which the lanes pass through as raw bytes. A slot that
releases lines frees them after the reads of the slots before it. The item queue
has four entries.

Each lane has three stages, the third added for timing. The lane and packer
stages advance together on one signal, which stalls only when the window holds
more than 32 bytes after the beat that it can send, when a start finds no
message credit, or when no beat credit is left for a beat that must be sent. The
packer has 128 beat credits and 4 message credits, so the output buffers hold at
most 128 beats and 4 messages at once. A credit returns when its beat, or the
last beat of its message, is read from the buffers.

A slot with the next bit becomes an item that ends the open message and opens
its own. The packer takes it when a beat credit and a message credit are free
and the window holds at most 64 bytes. With at most 32 bytes in the window,
those bytes leave as the last beat of the ending message with status OK, and
the item's bytes are placed at byte 0. With 33 to 64 bytes, a full beat leaves
in the same cycle, and the rest of the ending message stays in the window's
first 32 bytes as its last beat, which is the next beat to leave. The item's
bytes are then placed at byte 32, so the two messages never share a beat. In
both cases the new request ID is taken in the same cycle, and the lanes do not
wait. An end item is taken in the same way, without a message credit, and its
last beat carries the message's status. With more than 64 bytes in the window,
the item waits while full beats leave. Under ``out_ready`` backpressure the item
waits with its bytes for its credits, so messages still leave whole and in
order.


Pointer chase
-------------

On a deep graph the time from the arrival of a pointer to the issue of the read
that it names bounds the throughput. Without contention, the walker takes at
most 5 cycles from a registered AXI read beat to the registered address of the
dependent read. The count starts at the last beat on which the pick depends,
which is the latest of the lines that hold the chosen pointer and the pointers
of the candidates before it. It ends with the cycle at whose end ``ar_issue``
registers the address and ``m_axi_arvalid``. The chase takes 4 cycles, counted
from the cycle in which that beat is in the R capture register:

=====  ======================================================================
Cycle  Work
=====  ======================================================================
0      Each open candidate whose pointer lies in the captured line copies its
       64-bit pointer word into its word register.
1      Each candidate with a word is resolved into its state register:
       absent (null pointer or presence bit clear), bad (bits 63:48 or 4:0
       set) or present.
2      The first candidate that is not absent is picked, one-hot. When it is
       present, its child type entry has been read, the object ends below
       2\ :sup:`48` and the depth and submessage counts are below their limits,
       the child's first burst goes into the pass's read request register.
3      ``ar_issue`` registers the address and ``m_axi_arvalid``.
=====  ======================================================================

Each cycle ends in registers and holds one level of candidate logic: a word
select, a compare, or a pick. The path never reads the SRAMs. The parent's frame
is pushed in the cycle after the pick, off this path. The depth and submessage
counts are compared a cycle ahead, since a chase always comes several cycles
after the one before it.

Candidates
~~~~~~~~~~

Each pass has a scout that prepares the candidates. It runs at most one level
ahead of the walk, on the walk's own visit or on the child already chased from
it. Its window is the next eight MESSAGE fields from its cursor, in descriptor
order and in whatever lines they lie. The scout scans descriptors in aligned
blocks of four, ahead of the pass's own fetch, in three cycles a block: the bank
read, the register at the bank outputs, and the step that places the block's
MESSAGE fields in the window. It then reads the child type's entry of each
candidate from the type table, one a cycle in window order, and passes over a
candidate that is already absent.

==========================  ====  =============================================
Register (each candidate)   Bits  Content
==========================  ====  =============================================
``candidate_index``         10    descriptor index of the MESSAGE field
``candidate_line``          4     object line that holds the pointer
``candidate_word``          2     8-byte word of that line
``candidate_presence``      8     presence bit index, all ones for none
``candidate_child``         8     child type
``candidate_entry``         32    the child type's entry
``candidate_known``         1     the child type is valid
``candidate_typed``         1     ``candidate_entry`` has been read
``candidate_value``         64    the pointer word
``candidate_held``          1     ``candidate_value`` is loaded
``candidate_top``           1     bits 47:9 of the pointer are all ones
``candidate_state``         2     open, absent, present or bad
==========================  ====  =============================================

A candidate takes part in the chase as soon as it is placed in the window. Its
type entry is needed only by the pick, and only when it is the candidate
picked, so the pick can be made while later candidates are still being scanned
or typed. A candidate is decided absent from its presence bit as soon as the
visit's first line has arrived, whatever line its pointer lies in, so the pick
never waits for a line that it does not depend on. When all eight candidates
are absent, the scout moves its cursor past them and scans the next window. An
absent or null candidate costs no cycle.

The scout starts on a child in the cycle after the pick. Without contention,
and with P the cycle of the pick, the scout reads the child's first block in
P + 2, places its MESSAGE fields in P + 4, and reads the first candidate's
type entry in P + 5, which is registered at the end of P + 6.

Pointer words
~~~~~~~~~~~~~

A candidate's word register is loaded from one of three places:

* The R capture register, when the candidate's line is captured after the
  candidate was placed in the window. This is the normal case and the one in
  the table above.
* The visit's first-line register, when the pointer lies in the object's first
  line and that line arrived before the candidate was placed. The register
  keeps the first line for the presence bits, so the word is still in place.
  It shares the word selects of the capture register, so it is read only in a
  cycle in which no beat of the visit is captured. The chase takes 5 cycles
  when the line arrived one cycle before the candidate was placed and the next
  cycle has no beat of the visit. It takes a cycle more for every cycle by
  which the line came earlier or the read waits.
* The read-data banks, through the pass's read port, when the pointer lies in a
  later line that arrived before the candidate was placed. The read-back adds
  three cycles, or more while the extractor holds the bank, and the chase
  exceeds the bound.

A word is taken from the first-line register or read back only while the
visit's count of arrived lines covers its line. A candidate whose line the visit
no longer holds stays open until the line is captured again.

With the 32-cycle memory of the testbench, a child's first line is captured in
P + 35, which leaves the scout time for about ten descriptor blocks. With a
memory of 1 cycle, the fastest that AXI allows because RVALID follows the
address handshake, the child's first line is captured in P + 4, a cycle before
the scout places the first block's candidates, and every later line a cycle
after the one before it. The chosen pointer is then taken from the first-line
register when it lies in the first line.

Contention and the design's own waits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chase waits, and exceeds 5 cycles, while one of these shared resources is
held by other work:

* the AR channel, which takes one read every other cycle, serves the two passes
  in turn and allows 16 reads outstanding. Within the emit pass a string read
  takes the read request register ahead of the chase, because the walk must
  finish the string before it can leave the visit.
* a schema bank or the type table, while an AHB access or the emit pass holds
  it, or the command input reads the type table. The emit pass is never held
  back by the length pass.
* read-buffer lines, while the pass holds its quota (48 lines in the emit pass,
  16 in the length pass) or the pool of free lines is short.

The design also makes waits of its own. These are not contention, and the bound
is missed while one of them lasts:

* The walk's visit. Each pass has two visits, so the scout chases from a visit
  only while the walk is at that visit. A pointer that arrives while the walk is
  still in the parent is resolved as it arrives, but its read is requested only
  in the cycle after the walk reaches the child's visit. The emit pass reaches
  it about 6 cycles after the pick that named the child, once the child's size
  has come from the length cache, and the length pass two cycles after it has
  taken the last field before the chosen MESSAGE field (see `Sizing`_).
* The visit's bursts. The pick waits until every burst of the walk's visit has
  left the pass's read request register, because the chase opens the child's
  visit, which takes over the pass's one burst sequencer. With a fast memory
  and objects of more than four lines, the chase waits for the parent's last
  burst. The chase run's chain of 16-line objects with a 1-cycle memory gives
  10 cycles in the emit pass, two of them while the pool of free lines is short
  after the parent's own bursts. In the length pass the 16-line parent fills the
  quota, so the child's read waits until the walk leaves the parent (25 cycles,
  contention as in ``length_pass_chase_cycles``).
* The scan. The scout reads a descriptor block every three cycles, so a MESSAGE
  field behind many scalar fields is placed late. With the 32-cycle memory, a
  candidate after the first ten blocks of its object misses its line, and its
  word comes from the first-line register or from a read-back. The chase run's
  chain of 2-line objects whose MESSAGE field follows 48 BOOL fields gives 10
  cycles in the emit pass. In the length pass the wait for the walk's visit is
  the longer one there, since its walk sizes the 48 fields at one a cycle, and
  the chase takes 20 cycles.
* The window. A window that follows eight absent candidates is scanned only
  once they are all absent, and its pointers in lines that have already arrived
  are read back. The chase run's chain of 3-line objects whose ninth MESSAGE
  field, in line 2, follows eight absent ones gives 11 cycles in both passes
  with the 32-cycle memory: a cycle to decide the eight absent from the first
  line, three for the next block, and three more for the read-back. With a
  1-cycle memory the lines arrive while the first window is still being
  scanned, and the chase takes 17 cycles.

When the picked candidate's pointer is not 32-byte aligned, has a bit of 63:48
set or names an object that passes 2\ :sup:`48` - 1, or its child type is not
valid, the command ends with a schema error. A beat with an error response
issues no read, and the command that the beat was read for ends with a memory
error.


Throughput
----------

The testbench prints these figures, and the sign-off limits hold the bounded
ones. The workload run also fails when a sustained window falls under 0.99. In the workload and chase runs the memory answers every read after a fixed
latency of 32 cycles, unless a figure names another, with one beat a cycle, and
``m_axi_arready`` and ``out_ready`` are high in the measured windows.

.. list-table::
   :header-rows: 1
   :widths: 28 36 12 12 12

   * - Figure
     - Measured over
     - Printed by
     - Bound
     - Measured
   * - ``FIGURE field_rate_per_lane``
     - scalar fields per cycle per lane over the bodies of the workload's flat messages of 408 fields, 12 of 480 bytes of object data and 14 with 2-byte tags (see below), each body counted over a window that holds every cycle in which its fields are encoded, one cycle shorter when its last descriptor block begins before its last beat
     - workload run
     - at least 0.99
     - 0.9910
   * - ``FIGURE string_bytes_per_cycle``
     - string bytes per cycle over strings of 4 KB
     - workload run
     - at least 31.7
     - 31.711
   * - ``FIGURE pointer_chase_cycles``
     - the longest uncontended chase on a deep chain and on two right-only trees, one of them with the null pointer in the line after the chosen one
     - chase run
     - at most 5
     - 4
   * - ``FIGURE nested_field_rate_per_lane``
     - the field rate over back-to-back nested messages, with both passes sharing the banks
     - workload run
     - recorded, not bounded
     - 0.0493
   * - ``FIGURE sustained_field_rate_per_lane``
     - scalar fields per cycle per lane over 12 back-to-back flat messages of the field-rate kind, from the start of the first body's window to the last beat of the last body, the gaps between bodies included, the lower of the two flat types
     - workload run
     - at least 0.99
     - 0.9984
   * - ``FIGURE string_bytes_per_cycle_large_root``
     - string bytes per cycle from each string's first output beat to its last, of 4 KB strings in a 16-line root whose child, named by a MESSAGE field after the string, has been chased
     - workload run
     - at least 31.7
     - 16.718 (missed, see below)
   * - ``FIGURE length_pass_chase_cycles``
     - the longest chase of the length pass below a 16-line parent, and below a 13-line parent with a 4-line child
     - chase run
     - at most 5 below the pass's quota of lines, recorded
     - 25
   * - ``FIGURE chase_cycles_later_line``
     - the chase on the right-only tree whose null pointer lies in the line after the chosen one, part of ``pointer_chase_cycles``
     - chase run
     - at most 5
     - 4
   * - ``FIGURE chase_cycles_null_window``
     - the chase when four null MESSAGE fields come before the present one
     - chase run
     - at most 5
     - 4
   * - ``FIGURE chase_cycles_fast_memory``
     - the chase on the deep chain with a memory latency of 1 cycle
     - chase run
     - at most 5
     - 5
   * - ``FIGURE chase_cycles_deep_walk``
     - the chase on the deep-walk graph below, from a parent whose line arrives while the walk is still in the grandparent
     - chase run
     - missed by the design's own waits, recorded
     - 173

The measured column gives the figures of the sign-off bench check of the
fifteenth whole sign-off run, on commit ``d7aef20``. The field, string and
nested figures are those of the workload run, and the chase figures are those
of the chase run. The sustained rate is that of the type with 2-byte tags, 1,226
cycles, and the first type's took 1,225 cycles (0.9992). Rows marked recorded
cover cases in which the design as built falls short of the bound (see the
*Design review*).

A body is measured at the output port, from the cycle of its first beat to that
of its last, both counted. The first beat cannot leave before the fields that
lie wholly inside its 32 bytes have been encoded, and the lanes take at most
``LANES`` of them a cycle, so a flat body's window is extended back by that many
fields divided by ``LANES``, rounded up. At its end the window is shortened by
one cycle when the first field of the body's last descriptor block begins before
the first byte of the body's last beat. A descriptor block is an aligned group
of four descriptors, one from each schema bank (see `Descriptors and slots`_).
The lanes encode such a block in one cycle, but its bytes then complete a full
beat as well as filling the last one, and the packer sends one beat a cycle, so
the last beat leaves a cycle after the block's full beat. The reference model
gives, for each message, the count of fields in the first beat, the byte at
which its last block begins and the length that places its last beat. The
window then holds every cycle in which the body's fields are encoded, and
neither field rate can pass 1.0, provided that the window's end, which is the
cycle of the last beat or the one before it in a shortened window, comes no
sooner after the last field is encoded than the first beat does after the
fields that it waits for. The field rate is the number of scalar fields in the
flat bodies divided by ``LANES`` and by the sum of their windows.

The workload run has two flat types of 408 fields. The first has 480 bytes of
object data and fields that encode to about 3 bytes each on average. The second
has 408 BOOL fields at bytes 0 to 407, numbered 16 to 423 so that each tag takes
two bytes, and every message of it is 1,224 bytes, which is 38 full beats and a
last beat of 8 bytes. Its last block (bytes 1,212 to 1,223) completes the 38th
beat, so every one of its windows is shortened, and without that no design
could pass 408 / (4 x 104) = 0.981 on it. The flat bodies are the 12 of the
first type and all 14 of the second, the two that are sent first included. A
body of either type needs at least 102 cycles in the lanes, and the bound of
0.99 allows one cycle more in each window (408 / (4 x 103) = 0.990).

The sustained rate divides the fields of 12 back-to-back bodies by ``LANES`` and
by the cycles from the extended start of the first body to the last beat of the
last, with no shortening, so the cycles between bodies count, and the bound
allows 12 cycles beyond the lanes' 1,224, one a message. The workload run
measures it for each flat type, after two messages of the type have marked it
free of strings, and prints the lower of the two rates. It also prints the
second type's rate alone as ``sustained_field_rate_per_lane_two_byte_tags``.
Every other figure over bodies is the sum over all the bodies of its kind in the
run, without the extension.

The testbench does not reach inside the design, as the sign-off bench rules
require, so that the same runs serve netlists. ``tests/probes/run_probed_bench``
builds it with a probe bound into every ``encode_lane`` instance, a check
bound into every clock gate cell and a check of the item order bound into
``byte_packer``, and runs it with ``+probes``. The probes note
each cycle in which a lane's input stage loads a valid field, and the fields are
given to the messages in command order by the model's count. That build prints
the two rates at the lanes as ``field_rate_per_lane_at_lanes`` and
``sustained_field_rate_per_lane_at_lanes``, and fails a run in which the probes
see other than the model's number of fields, in which a body's port window is
shorter than its lane window, in which a gated clock pulses in functional
mode while its enable is low, or in which the packer's item stage holds a start
item inside a message or another kind outside one. The message is open from an
accepted start or next item to an accepted end item, and a reset closes it.

The string figure is the string bytes of all six 4 KB string bodies of the
workload run over the sum of their cycles. A body is a tag, a 2-byte length and
4,096 bytes, 4,099 bytes in 129 beats. At 129 cycles a body the figure would be
24,576 / 774 = 31.75. The bound of 31.7 therefore allows one cycle beyond that
in the six bodies together, not one in each, and the measured 31.711 is 775
cycles. Each of these strings lies in a one-line root, so it streams with 47
lines against the 44 that it needs, and no lines are released.

The large-root figure is taken over the beats that carry the string. For each
of the six strings the testbench finds, from the byte offsets that the
reference model gives for the string in its message, the output beat that
carries the string's first byte and the one that carries its last. It counts
the cycles from the first of these beats to the last, both counted, and the
figure is the six strings' bytes over the sum of those cycles. A string of this
run lies in bytes 5 to 4,100 of its message, so it spans 129 beats, and at one
beat a cycle the figure is 24,576 / 774 = 31.75. The bound of 31.7 therefore
allows one cycle beyond that in the six strings together. The root and the
child release their 32 lines around the string, which then streams with 48
lines. The run fails when a string of the case is not seen whole at the port.

The figure is not taken over whole bodies, because no design with this buffer
can meet the bound that way. The six messages take 782 beats, so a body figure
is at most 24,576 / 782 = 31.43. Besides, the root, the child and the string
need 16 + 16 + 44 = 76 lines, more than the 64 of the buffer, so at least 28
lines must be read again within each body. The string's last partial beat also
leaves only with the child's and the root's later fields, after those lines are
read again and after the root is read once more on the return from the child.
The workload run also prints the figure over whole bodies, as
``large_root_body_bytes_per_cycle``, which is recorded, not bounded.

The design misses the bound. In the run of the measured column the six strings
took 1,470 cycles from first to last beat, 16.718 bytes a cycle, and 16.179
over whole bodies. The string's own lines stream at a line a cycle, and its
last beat is the one that waits, for the fields after the string, whose lines
are read again only after the string's last read. With every field of the case
in one read-data bank, the extractor takes those fields one a cycle, so the
bound needs a change of the architecture (see the run record "Strings beside a
16-line root: second and third attempts").

The chase is measured at the ports. Its figure is the number of the cycle in
which ``m_axi_arvalid`` first carries the dependent read, less the number of the
cycle in which the last beat on which the pick depends was transferred, less one
for the capture register. The pick depends on the line of the chosen pointer and
on the line of every MESSAGE candidate before it in descriptor order, and the
last of these beats to arrive is used. This holds for every chase figure. The
longest chase of either pass is printed, and each pass must give at least 90
chases on the first two graphs and 15 on the third. Among the graphs of the
chase run are these, all of objects without presence bits:

=============  =======  =====  =========  ==================================================
Graph          Objects  Lines  Memory     Layout of each object
=============  =======  =====  =========  ==================================================
deep chain     65       1      32 cycles  field 1 INT32 at byte 0, field 2 MESSAGE of the
                                          same type at byte 8, null in the last object
right-only     32       1      32 cycles  field 1 UINT32 at byte 0, field 2 MESSAGE at byte
tree                                      8, always null, field 3 MESSAGE of the same type
                                          at byte 16, null in the last object
right-only     16       2      32 cycles  field 1 UINT32 at byte 0, field 2 MESSAGE at byte
tree, later                               40 in the second line, always null, field 3
line                                      MESSAGE of the same type at byte 8, null in the
                                          last object
deep walk      8        7      32 cycles  fields 1 to 200 BOOL at bytes 16 to 215, then
                                          field 201 MESSAGE of the same type at byte 8,
                                          null in the last object
read-back      6        2      1 cycle    fields 1 to 4 MESSAGE of the same type in words 0
                                          to 3 of line 0 (bytes 0 to 24), fields 5 to 8 in
                                          words 0 to 3 of line 1 (bytes 32 to 56), fields 1
                                          to 7 always null, field 8 null in the last object
=============  =======  =====  =========  ==================================================

The first two graphs are of one-line objects, so the beat that carries the
chosen pointer also carries the null pointer before it. In the third, the null
candidate comes first in descriptor order but lies in the later line, so each
pick depends on that line. It is a right-only tree, so its chases count towards
``pointer_chase_cycles`` and are also printed alone as
``chase_cycles_later_line``.

The length-pass chase row is bounded only below the pass's quota. A 16-line
parent takes the length pass's whole quota of 16 lines, and its lines are freed
only when the walk leaves it, so the child's first read waits for them. A 4-line
child burst below a 13-line parent waits in the same way. Every cycle of those
chases beyond 4 is a wait for read-buffer lines at the quota.

The deep-walk row misses the bound through the design's own waits (see
`Pointer chase`_). In the length pass, which sizes one field a cycle, the chase
waits for the walk to pass the grandparent's 200 fields. In the emit pass the
walk is faster, and the chase waits for the scout, which reads the parent's 51
descriptor blocks at one every three cycles and places the MESSAGE field about
120 cycles after its line has arrived. The emit pass's chase takes 124 cycles.

On the read-back graph each object's second line arrives before the scout
places the eighth candidate, so that candidate's pointer is read back from the
read-data banks (see `Pointer words`_). The chase takes 22 cycles in both
passes. The chase run prints it beside the other chases, and no figure bounds
it.

In a run of back-to-back flat messages, the walk moves to the next root as the
current root's last block leaves B2, and the new message's first block follows
in the next cycle with the next bit, so a move costs no cycle in the walker, the
extractor or the lanes. Nor does it cost a packer cycle when up to 64 bytes of
the ending message wait in the window as the next message's first item
arrives, because the item is taken in the cycle in which a full beat leaves,
and the rest of the ending message leaves as the next beat (see `Emit
pipeline`_). The sustained windows of both flat types therefore hold the
lanes' 1,224 cycles and the cycles at the window's two ends, and the bound of
1,236 cycles leaves 10 cycles of margin on the type with 2-byte tags and 11 on
the first type. What remains is the first
message of a type after a core reset or a schema write, which ends without an
early root, and any message whose next command has message fields or whose own
type has a STRING field. Those moves still go through ``SLOT_END``, the drain and
an idle emit pass, and cost about 60 cycles each with the workload's memory.

The nested rate is recorded and not bounded. It is bound by the memory latency,
because every return from a child reads the parent's lines again, a full memory
round trip of at least 32 cycles, and every chased child waits for its own
lines. The pointer chase adds its cycles for each child, and both passes share
the schema banks, with the length pass sizing one field a cycle in the cycles
that the emit pass leaves free. A nested root is not opened early, so the moves
between nested messages still cost the idle emit pass and the root's read.

The field-rate bounds hold for flat messages whose type starts on a block
boundary, whose descriptor blocks each encode to at most 32 bytes, and in whose
blocks no two lanes need one read-data bank in different lines, so that each
lane reads a bank of its own or shares one word with other lanes. Both flat
types of the workload start on a block boundary (descriptors 0 and 572), and no
block of either needs one bank in two lines. Every block of the second type
encodes to 12 bytes. The first type's blocks encode to at most 32 bytes, except
that its third block takes 33 when its ENUM, INT32 and UINT32 fields are all
negative, which the workload's values give about once in 8,000 messages. Lanes of a block that need one bank in two lines
are served in successive cycles (see `Emit pipeline`_).

A descriptor block that encodes to more than 32 bytes is limited by the 32-byte
output beat once the packer's window is full, so fields that encode to more than
32 / ``LANES`` bytes on average reach at most 32 / (``LANES`` times their mean
size) fields per cycle per lane. A mean under 32 / ``LANES`` bytes is not enough
where the wide fields are grouped. For example, 204 BOOL fields followed by 204
negative INT64 fields, all with 2-byte tags, average 7.5 bytes a field, but each
block of the second half carries 48 bytes and leaves in 1.5 beats, so the
message takes about 51 + 77 cycles, about 0.8 fields per cycle per lane. A move
behind a last block of more than 32 bytes costs one cycle when more than 64
bytes of the ending message are then in the window, because the next message's
first item waits while a full beat leaves.

Five or six lanes would not help, because four schema banks and four read-data
banks supply at most four fields a cycle.


Memories
--------

Each macro sits behind a wrapper of the project, and its read data is valid in
the cycle after the read. The fakeregfile views ship a model whose ports do not
match the macro, so the project has its own behavioral models for them. Every
regfile's write mask is tied to all ones, so the length caches write a size by
reading, merging and writing its word (see `Sizing`_).

.. list-table::
   :header-rows: 1
   :widths: 14 7 22 18 39

   * - Use
     - Count
     - Macro
     - Wrapper
     - Organization
   * - schema banks
     - 4
     - ``fakeram_256x64``
     - ``sram_sp_256x64``
     - 1,024 descriptors of 64 bits, bank = index mod 4
   * - type table
     - 1
     - ``fakeram7_256x32``
     - ``sram_sp_256x32``
     - 256 entries of 32 bits
   * - nesting stack
     - 2
     - ``fakeregfile_64x64``
     - ``sram_tp_64x64``
     - one a pass, 64 frames of 64 bits
   * - read data
     - 4
     - ``fakeregfile_64x64``
     - ``sram_tp_64x64``
     - 64 lines of 256 bits, bank = 8-byte word of the line
   * - length caches
     - 2
     - ``fakeregfile_128x64``
     - ``sram_tp_128x64``
     - alternate with every command, two 32-bit sizes a word, so 256 submessages
   * - output buffers
     - 4
     - ``fakeregfile_128x64``
     - ``sram_tp_128x64``
     - 128 beats of 256 bits, bank = 8-byte word of the beat

The stack frame is given under `Visits`_.


Physical plan
-------------

Sizes
~~~~~

The outline is a 4:1 strip between the fabric neighbour on the north and the
transport neighbour on the south. It is fixed at RTL freeze from the cell area
that synthesis gives then. Until then the plan uses this estimate:

==================================  ======================================================
Quantity                            Estimate
==================================  ======================================================
cells                               80,000 at 0.14 um\ :sup:`2` (about 15% scan flops at
                                    0.36 um\ :sup:`2`, the rest at about 0.10), 11,200 um\ :sup:`2`
macros                              6,250 um\ :sup:`2` (table below)
core at 56% utilization             31,160 um\ :sup:`2`, 353.0 by 88.3 um at 4:1
core on a 2.16 um grid              354.24 by 88.56 um, 55.6% utilization
die, with a 2.16 um margin          358.56 by 92.88 um
hold buffers at SRAM inputs         6,430 at 0.058 um\ :sup:`2`, 375 um\ :sup:`2`
standard-cell area outside halos    23,410 um\ :sup:`2`, 49% filled after hold repair
==================================  ======================================================

The 2.16 um grid is a common multiple of the 0.27 um row and the 0.048 um M4
pitch. The macro area follows from the LEF sizes:

======================  ===============  =====  ====================
Macro                   Size (um)        Count  Area (um\ :sup:`2`)
======================  ===============  =====  ====================
``fakeram_256x64``      16.72 by 42.0    4      2,809
``fakeram7_256x32``     8.36 by 42.0     1      351
``fakeregfile_64x64``   8.36 by 28.0     6      1,404
``fakeregfile_128x64``  8.36 by 33.6     6      1,685
total                   175.56 wide      17     6,250
======================  ===============  =====  ====================

The 51% left after hold repair covers the clock tree, timing repair and the kit
update's ECO.

At RTL freeze (commit ``3bf5485``) synthesis gave 12,222 um\ :sup:`2` of cells
with scan flops beside the 6,250 um\ :sup:`2` of macros. At 56% and 4:1 on the
2.16 um grid this fixed the core at 367.20 by 88.56 um and the die at 371.52 by
92.88 um (34,507 um\ :sup:`2`), which every later netlist keeps. The first
synthesis (run record "First synthesis") gave 69,234 cells. The figures of the
design on main come from the fifteenth whole sign-off run (commit ``d7aef20``):

.. list-table:: Figures of the design
   :header-rows: 1

   * - Quantity
     - Value
   * - synthesized cells
     - 80,828 standard cells and the 17 macros (synthesis's own count, 80,845,
       includes the macros), 20,849 registers
   * - cell area with scan flops
     - 12,515 um\ :sup:`2` at the floorplan, 14,356 um\ :sup:`2` placed and
       routed (103,176 cells)
   * - SLVT share of cells
     - 3.6% after synthesis (2,920 cells), 22.3% after the layout's repairs
       (23,026 of 103,176)
   * - utilization of the fixed core
     - 57.7% at the floorplan, 59.9% after placement
   * - band heights
     - 22.80 um north and 23.76 um south of the macro row, which stays at
       mid-height (see `Bands`_)

``LANES`` stays at 4 unless the count passes about 100,000 cells. If the count
is far from 80,000, the planned size is corrected in the first synthesis
record, and no logic is added or removed to reach it.

Macro row
~~~~~~~~~

The strip leaves room for one row of macros, which is placed at mid-height with
its 42 um macros from y = 23.76 to 65.76 um in the core. The macros are grouped
west to east along the data flow: the type table and schema banks, then the
stacks and length caches, then the read-data banks, then the output buffers.
Every macro pin is on M4 along one long edge, which is the west edge in R0.
The macros alternate R0 and MY, starting with R0, so that they stand back to
back in pairs and every pin edge faces a channel. A channel lies west of each R0 macro, which
gives nine channels, and each channel except the west one takes the pins of the
two macros on its sides.

=====  ======================  ==============  ==========
Group  Macros                  Orientation     Channel
=====  ======================  ==============  ==========
1      type table              R0              west
2      schema banks 0 to 3     MY, R0, MY, R0  1, 1, 2, 2
3      stacks 0 and 1          MY, R0          3, 3
4      length caches 0 and 1   MY, R0          4, 4
5      read-data banks 0 to 3  MY, R0, MY, R0  5, 5, 6, 6
6      output buffers 0 to 3   MY, R0, MY, R0  7, 7, 8, 8
=====  ======================  ==============  ==========

The channel column names the channel that each macro's pins face, so schema
banks 0 and 1 face each other across channel 1. The macros leave 191.64 um of
the core's 367.20 um width. The eight channels between macros take 21.28 um
each, and the west channel takes the remaining 21.43 um, as the floorplan log
of the fifteenth whole sign-off run gives them. Each macro has a halo of 2.16 um on
its east and west sides and 1.08 um on its north and south sides.

Channels and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM input needs about 50 ps of hold at each corner (an estimate from the
typical view), which takes about five hold buffers. The macros have 1,286 inputs besides their clocks and the tied write
masks, so about 6,430 hold buffers sit at the pin edges. The busiest channel
(two 128x64 regfiles) takes 160 inputs, so 800 hold buffers (47 um\ :sup:`2`)
and about 290 port registers of the wrappers (105 um\ :sup:`2`). A channel of
21.28 um leaves 16.96 um between halos, 712 um\ :sup:`2` of rows beside the
42 um macros, so these fill about 21% of it and the rest takes the logic next
to the macros. The 288 signals of two
pin edges leave on M4 and turn north or south on M3, M5 and M7, which give about
1,100 tracks across the channel, so a quarter of them suffice.

Bands
~~~~~

The north band (22.8 um) holds the command input, walker control, AR issue and
R capture, under their pins. The south band (23.76 um) holds the extractor,
lanes, packer and output stream, over theirs. Each band offers about 8,000
um\ :sup:`2`. The band heights are set again from the first synthesis's area by
unit. The field-slot bus from the walker to the extractor (about 440 bits) and
the 256-bit read data on its way to the extractor cross the row on M5 to M7 over
the macros, which use M1 to M4 only. Over groups 3 to 5 (67 um) these layers
offer about 2,100 vertical tracks after the power straps. The descriptor and
field-slot pipes run through the channels, with a register stage where a channel
is long.

Pins
~~~~

The fabric interfaces are on the north edge. The R data pins are centred over
the read-data group, and the command and AR pins lie west of them. The output
stream is on the south edge under the output buffers, ending at the east corner.
AHB-Lite, both clocks, both resets and the scan ports are on the west edge, with
``core_clk`` near mid-height and the scan ports split between the two ends. Signal pins are on M5 on the long edges and on M4 on the west
edge. The flow writes the pin order at the floorplan stage (see
the *Integration notes*).

Layers and power
~~~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1 and M2
rails under the cell rows, M5 and M6 straps at a 5.4 um pitch, and M7 straps,
an M8 mesh and M9 straps, all at 10.8 um, which carry them up. The M9 straps are
the block's supply pins. Each macro has its own grid of M5 straps, 0.216 um
wide at 2.7 um, over its M4 rails, joined to the M6 straps.

The static IR drop limit is 3% of the supply on each rail, 21 mV at the typical
0.7 V, and the block takes all of it because it has one level. The
specification counts 2.5 mW for each macro. Note that the macro views do carry
internal power in their Liberty tables, and the sign-off power check adds the
2.5 mW to that, so at the workload the 17 macros count 157.8 of the block's
179.6 mW in the fifteenth whole sign-off run (180.1 mW for the ECO'd block on
the updated kit). The drop is an estimate. The
upper mesh pitch and the macro strap width were set from the drop that sign-off
measured (see the sign-off run record): a 43.2 um M9 pitch dropped 9.3%, and
the present grid 2.1% on VDD and 2.6% on VSS in the fifteenth whole sign-off
run.


Clock structure
---------------

``core_clk`` enters near mid-height of the west edge and runs on an M6/M7 trunk
to the middle of the strip. From there a balanced tree of equal branches drives
eight taps, one at the centre of each eighth of the strip (44.3 um apart). A
spine fed from the west would add about 0.4 ps a micron, so registers 270 um
apart would differ by about 110 ps. The clock tree builder builds the leaves
under each tap to one latency, so that the registers on port paths arrive within
30 ps of the mean. The SRAM clock pins hang on the same register tree. The clock
pin slew is held to 60 ps.

``fabric_clk`` has a local tree at the west end, where the AHB side of the schema
loader and the reset synchronizers sit.

Every register group with an enable sits behind a ``clock_gate``, whose kit
integrated clock gate takes ``scan_en`` as its test enable.


Scan
----

The design is fully scanned except for the reset synchronizers. The 16 chains are
stitched by placement, each within one clock domain. The ``fabric_clk`` flops form
chain 0 and the ``core_clk`` flops fill chains 1 to 15, balanced in length. No
chain ends on the first stage of a synchronizer. In ``shift`` the resets are held
released and ``test_mode`` drives them straight from their pins. In the fifteenth
whole sign-off run the chains held 20,833 flops: 171 in chain 0 and 1,377 or
1,378 in each of chains 1 to 15. The 16 flops of the reset synchronizers stay
out of scan.


Vt and the kit update
---------------------

The frozen design uses the installed kit's cells. Cells are mapped to LVT first,
and SLVT cells are used only where LVT cannot meet timing, under 32% of all cells.
Synthesis maps every flop to LVT, and the setup repair swaps a flop to SLVT where its
path gains. A cell is barred only for a reason measured or documented on the installed
kit (no scan twin, a cell that scan or the RTL places), and every fractional drive is
allowed. One ``OAI31xp67`` abutting another left the only router violations of a run,
so that cell gets a free site on each side.

The frozen design keeps an ordinary sign-off margin of about 20 ps of setup slack
at SS. The kit update, which arrives after sign-off, bans every SLVT flop and the
smallest-drive AOI and OAI cells in every Vt, and adds 10% of wire capacitance on
M1 to M3 and 6% on M4 to M7. If a critical stage spends about 15% of its 537 ps in
M1 to M3 wires and 10% in M4 to M7 wires, the capacitance adds about 8 and 3 ps, and
a swap from an SLVT to an LVT flop costs 19 to 25 ps. The ECO swaps every banned
instance and repairs whatever that breaks by resizing, Vt swaps and local buffering,
with the outline, pins and macro placement unchanged.

In the fifteenth whole sign-off run (commit ``d7aef20``) the frozen design,
built on the installed kit's cells, meets setup at SS by 43.3 ps and hold at FF by
5.9 ps, with 22.3% SLVT cells (23,026 of 103,176). It holds 28,065 instances that
the update bans: 550 SLVT flops and 27,515 smallest-drive AOI and OAI cells. The ECO
takes each flop to its LVT twin and each AOI or OAI cell to the next drive of its
family, or to its complement with an inverter where the family has no allowed drive,
and adds 7,110 cells. It takes four clock gates of the emit pass and 61 cells on the
paths still under its setup aim to LVT. The ECO'd block meets setup by 3.3 ps at SS
and hold by 0.9 ps at FF in its own sign-off on the updated kit, with 19.2% SLVT
cells (21,120 of 110,286) and no banned instance, so the update took about 40 ps of
the frozen margin on the worst paths. A trial with SLVT flops allowed in synthesis
measured 22.3 ps for swapping them back to LVT, as estimated above (see the run
record "Kit update ECO of the release database").
