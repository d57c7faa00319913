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
:doc:`interface`. This page gives the design behind it: the units and their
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
macro is an estimate. To keep some margin for this, the constraints derate the
macros' delays and checks by a further 10% at every corner.

The two clocks meet only in the schema loader. A schema access crosses into the
core domain as a request held in registers, with its request and acknowledge
passed through two-flop synchronizers (``sync_bit``), and the STATUS bits come
back through synchronizers of the same kind. The paths between the clocks are bounded by a maximum delay of
one ``core_clk`` period, without clock latency and without a hold check.


Resets
------

Every functional register resets synchronously from its domain's synchronized
reset, because no ASAP7 scan flop has an asynchronous reset. Each raw reset pin
is synchronized into both clocks by a ``reset_sync``, four in all, so that either
reset clears both sides of the crossing. A ``reset_sync`` asserts asynchronously
into two flops and then passes through two further flops without reset, so the
reset that the logic sees is synchronous to its clock at assertion as well as at
release. Only the synchronizers see the raw pins. They are not scanned, and
``test_mode`` bypasses them. Every clock gate ORs its enable with its domain's
reset, so that gated registers take their reset values.

A reset of the core domain alone drops all command, walker, buffer and output
state and every type valid flag, and clears the core side of the crossing. The
AHB side keeps running and refuses accesses to the schema while the core is in
reset. A reset of the fabric domain alone clears the AHB side and both sides of
the crossing, and drops a schema access in it. Commands and output in the core
domain continue. SRAM contents survive both. The outcome at each port is given
in :doc:`interface`.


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
     - registers and queues commands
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

A command whose type has message fields first runs the length pass, as soon as a
length cache is free. The root is not length-prefixed, so the length pass uses
the root's descriptors only to find its message fields, and sizes the subtree
below each one. It walks depth-first, adds up the encoded size of each field,
and on leaving a submessage writes the size at the submessage's pre-order
number. The partial size of an open level stays in its length-cache word while
the pass is inside a child. A command whose type has no message fields skips the
length pass.

The emit pass then walks the same graph in the same order. It sends field slots
to the extractor and the lanes, takes each submessage's size from the cache for
its length prefix, and sends lines of string data straight to the packer. The
length pass of the next command runs beside the emit pass of the current one,
and messages leave in command order.

The four schema banks are single-port. An AHB access has the first claim on
them, then the emit pass, then the length pass. The emit pass can read all four
banks in every cycle, which lets four lanes take one field a cycle each, and the
length pass uses the cycles that the emit pass leaves free. A schema write waits
in the crossing while any command is active, from its first type-table read to
its last output beat, and no command starts while a write waits. This holds for
flat commands too, so every command uses the schema as it stood when it started.

The read buffer reserves arlen + 1 lines for each read when the read is issued,
so ``m_axi_rready`` can stay high. The emit pass may hold at most 48 lines and
the length pass 16, so neither pass can starve the other, and at most 16 reads
are outstanding in total. A line is freed only after the extractor has read the
last slot that needs it. When a pass descends into a child, it releases its
parent's lines once the slots that were sent before the descent have been read,
and it reads those lines again on return. The release waits, the child's read
does not. The presence bits of the current level are held in a register, loaded
from the object's first line and loaded again from it on return.

An error found by the emit pass ends the message at the next beat, and the
outstanding reads of that command are dropped as they return. An error found by
the length pass gives a message of zero bytes. The walker checks the response
of every beat it uses, including the beat that the pointer chase snoops.


Emit pipeline
-------------

The emit path is pipelined for the 689 ps period. A stage between flops has
about 550 ps for logic and wire, and a stage that starts at an SRAM output has
about 380 ps:

=========================================  ==============  =================
Item                                       Flop to flop    SRAM to flop
=========================================  ==============  =================
period                                     689 ps          689 ps
setup uncertainty                          20 ps           20 ps
launch (LVT flop clock to Q, SRAM access)  60 ps           240 ps (estimate)
capture setup                              12 ps           12 ps
OCV, 5% of the logic and wire              27 ps           19 ps
kept for the kit update                    20 ps           20 ps
left for logic and wire                    550 ps          378 ps
=========================================  ==============  =================

The SRAM access is the view's 218 ps with the further 10% derate. At SS an LVT
inverter with a fanout of four takes about 20 ps, so a flop-to-flop stage holds
about 27 such delays.

=====  ========================  ======================================================
Stage  Name                      Work
=====  ========================  ======================================================
1      walker slot               the walker picks the next descriptor index in each bank
2      schema read               descriptors leave the banks and the walker forms the
                                 field slots, with presence applied
3      buffer read               the extractor reads the value words from the read-data
                                 banks
4      byte select               bytes are selected at the field's offset and extended
                                 to 64 bits by kind
5      lane, first stage         zigzag, and the varint length of tag and value
6      lane, second stage        the tag and value bytes are formed, 15 at most
7      packer, first stage       prefix sum of the lanes' byte counts
8      packer, second stage      steering into a 64-byte window
9      packer, third stage       a full 32-byte beat is taken out of the window
10     output buffer write       the beat is written to the output buffers
11     output read               the beat is read into the ``out_data`` register
=====  ========================  ======================================================

String data lines join the packer at its first stage. Where a pipe between units
runs along a long channel, a register stage is added in the channel, and the
units are designed to take the extra cycle.


Pointer chase
-------------

On a deep graph the time from the arrival of a pointer to the issue of the read
that it names bounds the throughput. The walker takes at most 5 cycles, without
contention, from a registered AXI read beat to the registered address of the
dependent read. The plan is 3:

1. The beat is in the R capture register. The chase selects a pointer word from
   it and checks the response, the alignment and bits 63:48 of the pointer.
2. The walker pushes the parent's frame and forms the child's first burst.
3. The address is registered in ``ar_issue`` and ``m_axi_arvalid`` rises.

The chase never reads the SRAMs. Before each beat arrives, the walker prepares
the candidate pointers that the beat can hold. These are the MESSAGE fields that
come next in descriptor order and whose pointers lie in that line, four at most
because a line holds four 8-byte words, each with its presence bit and its child
type's line count, read from the type table beforehand. Presence comes from the
level's presence register, or from the same beat for the first line. The chase
selects the first candidate that is present and non-null, so a null or absent
first child costs no cycle. The bound holds when a type's MESSAGE fields lie in
ascending offset order, as a compiler lays them out. Otherwise a pointer can
come from a line that is already buffered, and the chase takes a few more
cycles.

A beat with an error response issues no read and ends the pass with a memory
error.


Throughput
----------

The testbench prints these figures, and the sign-off limits hold the bounded
ones. The workload's memory answers every read after a fixed latency of 32
cycles, with one beat a cycle, and ``m_axi_arready`` and ``out_ready`` are high in
the measured windows.

.. list-table::
   :header-rows: 1
   :widths: 30 42 14 14

   * - Figure
     - Measured over
     - Printed by
     - Bound
   * - ``FIGURE field_rate_per_lane``
     - scalar fields per cycle per lane over the bodies of flat messages of 480 bytes of object data, whose fields encode to at most 32 / ``LANES`` bytes on average
     - workload run
     - at least 0.99
   * - ``FIGURE string_bytes_per_cycle``
     - string bytes per cycle over strings of 4 KB
     - workload run
     - at least 31.7
   * - ``FIGURE pointer_chase_cycles``
     - the longest uncontended chase on a deep chain and a right-only tree
     - chase run
     - at most 5
   * - ``FIGURE nested_field_rate_per_lane``
     - the field rate over back-to-back nested messages, with both passes sharing the banks
     - workload run
     - recorded

A body is measured at the output port from its first beat to its last, both
counted. The field rate is the number of fields in the body divided by ``LANES``
and by that number of cycles. The bound of 0.99 allows one edge cycle in a body,
so a body must hold at least 396 fields for it to be met, and the workload's
flat messages use mostly 1-byte fields. A 4 KB string takes 128 beats, and
the bound of 31.7 again allows one edge cycle.

The chase is measured at the ports. Its figure is the number of the cycle in
which ``m_axi_arvalid`` first carries the dependent read, less the number of the
cycle in which the pointer's beat was transferred, less one for the capture
register. The chase run uses a chain 64 levels deep and a tree in which every
node's first child pointer is null and its second is not.

Fields that encode to more than 32 / ``LANES`` bytes on average are limited by
the 32-byte output beat, to 32 / (``LANES`` times their mean size) fields per
cycle per lane. Five or six lanes would not help, because four schema banks and
four read-data banks supply at most four fields a cycle.


Memories
--------

Each macro sits behind a wrapper of the project, and its read data is valid in
the cycle after the read. The fakeregfile views ship a model whose ports do not
match the macro, so the project has its own behavioral models for them. Every
regfile's write mask is tied to all ones.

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
     - one a command in flight, two 32-bit sizes a word, so 256 submessages
   * - output buffers
     - 4
     - ``fakeregfile_128x64``
     - ``sram_tp_128x64``
     - 128 beats of 256 bits, bank = 8-byte word of the beat

A stack frame holds the parent's line address (43 bits) and its next and last
descriptor indices, 63 bits in all. The root takes no frame. The length pass
keeps the pre-order number of each open level in a 64 by 8-bit register array
beside its stack, because the number does not fit the frame.


Physical plan
-------------

Sizes
~~~~~

The outline is a 4:1 strip between the fabric neighbour on the north and the
transport neighbour on the south. It is fixed at RTL freeze from the cell area of
the first synthesis. Until then the plan uses this estimate:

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

.. list-table:: Figures from the first synthesis
   :header-rows: 1

   * - Quantity
     - Value
   * - synthesized cells
     - filled in from the first synthesis run record
   * - cell area with scan flops
     - filled in from the first synthesis run record
   * - SLVT share of cells
     - filled in from the first synthesis run record
   * - core and die size
     - filled in from the first synthesis run record
   * - band heights from the area by unit
     - filled in from the first synthesis run record

``LANES`` stays at 4 unless the count passes about 100,000 cells. If the count
is far from 80,000, the planned size is corrected in that record, and no logic is
added or removed to reach it.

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
banks 0 and 1 face each other across channel 1. The macros leave 178.68 um of
the core's width. The eight channels between macros take 19.82 um each, and the
west channel takes the remaining 20.14 um. A halo of 1.08 um surrounds every
macro.

Channels and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM input needs about 50 ps of hold at each corner (an estimate from the
typical view), which takes about five hold buffers. The macros have 1,286 inputs besides their clocks and the tied write
masks, so about 6,430 hold buffers sit at the pin edges. The busiest channel
(two 128x64 regfiles) takes 160 inputs, so 800 hold buffers (47 um\ :sup:`2`)
and about 290 port registers of the wrappers (105 um\ :sup:`2`). A channel of
19.82 um between halos offers 742 um\ :sup:`2` of rows, so these fill about 20%
of it and the rest takes the logic next to the macros. The 288 signals of two
pin edges leave on M4 and turn north or south on M3, M5 and M7, which give about
1,100 tracks across the channel, so a quarter of them suffice.

Bands
~~~~~

The north band (22.8 um) holds the command input, walker control, AR issue and
R capture, under their pins. The south band (23.76 um) holds the extractor,
lanes, packer and output stream, over theirs. Each band offers about 8,000
um\ :sup:`2`. The band heights are set again from the first synthesis's area by
unit. The field-slot bus from the walker to the extractor (about 440 bits) and
the 256-bit read data on its way to the packer cross the row on M5 to M7 over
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
:doc:`integration`).

Layers and power
~~~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1 and M2
rails under the cell rows, M5 and M6 straps at a 5.4 um pitch, M7 straps at
21.6 um that carry them up, an M8 mesh at 21.6 um, and M9 straps at 43.2 um,
which are the block's supply pins. Each macro has its own grid of M5 straps at
2.7 um over its M4 rails, joined to the M6 straps.

The static IR drop limit is 3% of the supply on each rail, 21 mV at the typical
0.7 V, and the block takes all of it because it has one level. Each macro counts
2.5 mW, 42.5 mW in all (61 mA), because the macro views carry no power, so the
drop is an estimate. The logic's share comes from the workload run's activity.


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
released and ``test_mode`` drives them straight from their pins. The chain
lengths are filled in from the placement run record.


Vt and the kit update
---------------------

Cells are mapped to LVT first, and SLVT cells are used only where LVT cannot meet
timing, under 32% of all cells. No SLVT flop is used, because the kit update bans
them and a swap from an SLVT to an LVT flop costs 19 to 25 ps at SS.

The update also bans the smallest-drive AOI and OAI cells in every Vt and adds
10% of wire capacitance on M1 to M3 and 6% on M4 to M7. The frozen design keeps
about 20 ps of setup slack at SS for it. This margin is an estimate: if a critical
stage spends about 15% of its 550 ps in M1 to M3 wires and 10% in M4 to M7
wires, the capacitance adds about 8 and 3 ps, and the rest is left for the
upsized AOI and OAI cells. The ECO repairs whatever the update breaks by resizing
and local buffering, with the outline, pins and macro placement unchanged. The
trial ECO run record gives the banned-cell count and the slack after the update.
