Ports and registers
===================

Laburnum-SER takes a command on its command stream, reads the object that the
command names, and every object below it, over its AXI4 read master, and sends
the encoding of that object graph on its output stream as one message. You load
the schemas that describe the objects through the AHB-Lite port. The encoding is
the protocol-buffer wire format of tags, base-128 varints, zigzag signed integers
and length-delimited strings and submessages, as described in "Datacenter Tax
Cuts: Improving WSC Efficiency Through Protocol Buffer Acceleration", Section III
(Protocol Buffer Formats).

This page gives everything that can be seen at the ports and registers. The
units, timing and layout behind them are in the *Specification*.


Ports
-----

All ports are on the top module ``laburnum_ser``, which has no parameters. The
budget of an input is the time after the clock edge at which it arrives, and the
budget of an output is the time that the neighbour needs it before the next
edge. Both are counted from the mean clock arrival at the block's registers. The
minimum of every budget is 0, so an input can change at the clock edge. Every
input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 3 fF. Every
input on a ``core_clk`` interface is registered at the port. ``m_axi_arready``
and ``out_ready`` also steer their handshake in the cycle in which they arrive.
Every output on a ``core_clk`` interface comes from a register at the port,
except ``m_axi_arsize``, ``m_axi_arburst``, ``m_axi_arcache``, ``m_axi_arprot``
and ``m_axi_arlen[7:2]``, which are constants. The AHB-Lite outputs come from
registers too. The edge is the side of the block on which the pin is placed.

=================  =====  ===  ==========  =====  ===============
Port               Width  Dir  Clock       Edge   Budget
=================  =====  ===  ==========  =====  ===============
``cmd_valid``      1      in   core_clk    north  310 ps
``cmd_ready``      1      out  core_clk    north  276 ps
``cmd_data``       128    in   core_clk    north  310 ps
``m_axi_arid``     1      out  core_clk    north  276 ps
``m_axi_araddr``   48     out  core_clk    north  276 ps
``m_axi_arlen``    8      out  core_clk    north  276 ps
``m_axi_arsize``   3      out  core_clk    north  276 ps
``m_axi_arburst``  2      out  core_clk    north  276 ps
``m_axi_arcache``  4      out  core_clk    north  276 ps
``m_axi_arprot``   3      out  core_clk    north  276 ps
``m_axi_arvalid``  1      out  core_clk    north  276 ps
``m_axi_arready``  1      in   core_clk    north  310 ps
``m_axi_rid``      1      in   core_clk    north  310 ps
``m_axi_rdata``    256    in   core_clk    north  310 ps
``m_axi_rresp``    2      in   core_clk    north  310 ps
``m_axi_rlast``    1      in   core_clk    north  310 ps
``m_axi_rvalid``   1      in   core_clk    north  310 ps
``m_axi_rready``   1      out  core_clk    north  276 ps
``out_valid``      1      out  core_clk    south  242 ps
``out_ready``      1      in   core_clk    south  242 ps
``out_data``       256    out  core_clk    south  242 ps
``out_keep``       32     out  core_clk    south  242 ps
``out_last``       1      out  core_clk    south  242 ps
``out_id``         32     out  core_clk    south  242 ps
``out_status``     2      out  core_clk    south  242 ps
``ahb_hsel``       1      in   fabric_clk  west   1.0 ns
``ahb_haddr``      16     in   fabric_clk  west   1.0 ns
``ahb_htrans``     2      in   fabric_clk  west   1.0 ns
``ahb_hwrite``     1      in   fabric_clk  west   1.0 ns
``ahb_hsize``      3      in   fabric_clk  west   1.0 ns
``ahb_hburst``     3      in   fabric_clk  west   1.0 ns
``ahb_hprot``      4      in   fabric_clk  west   1.0 ns
``ahb_hmastlock``  1      in   fabric_clk  west   1.0 ns
``ahb_hready``     1      in   fabric_clk  west   1.0 ns
``ahb_hwdata``     32     in   fabric_clk  west   1.0 ns
``ahb_hrdata``     32     out  fabric_clk  west   1.0 ns
``ahb_hreadyout``  1      out  fabric_clk  west   1.0 ns
``ahb_hresp``      1      out  fabric_clk  west   1.0 ns
``core_clk``       1      in   none        west   689 ps period
``fabric_clk``     1      in   none        west   2.0 ns period
``core_rst_n``     1      in   none        west   asynchronous
``fabric_rst_n``   1      in   none        west   asynchronous
``scan_en``        1      in   none        west   held per mode
``test_mode``      1      in   none        west   held per mode
``scan_in``        16     in   see below   west   1.0 ns in shift
``scan_out``       16     out  see below   west   1.0 ns in shift
=================  =====  ===  ==========  =====  ===============

The resets are active low. The raw pins reach only the reset synchronizers, and
the path from each pin to them is bounded by one ``core_clk`` period. ``scan_en``
and ``test_mode`` are 0 in the functional mode (``func``) and 1 in the scan shift
mode (``shift``), and they are not timed as data. With ``test_mode`` = 1 and
``scan_en`` = 0 the block works as in ``func``, except that the resets come
straight from their pins. In ``shift`` both clocks run at 5.0 ns, and
``scan_in[k]`` and ``scan_out[k]`` are timed against the clock of chain k, which
is ``fabric_clk`` for chain 0 and ``core_clk`` for chains 1 to 15. In ``func``
the scan ports carry no data, and they are given 250 ps budgets
against the same clocks so that no path is left untimed. Until the chains are
stitched, ``scan_out`` is tied low.


Handshakes
~~~~~~~~~~

The command stream, both AXI channels and the output stream use valid/ready
handshakes. A transfer takes place at a rising edge of ``core_clk`` at which both
valid and ready are high. Once the block raises a valid, it keeps the valid and
its payload unchanged until the transfer. A ready from the block can rise and
fall without a transfer. No ready of the block depends on a valid in the same
cycle, because every ready of the block comes from a register.

You must follow the same rule on the inputs. The block samples ``cmd_data`` only
at the transfer, so its outcome does not depend on the payload before it.


Commands
--------

A command names one object and its type. You send it as one transfer on
``cmd_data``:

=========  ================  ==============================================
Bits       Field             Rule
=========  ================  ==============================================
63:0       object pointer    byte address, with bits 63:48 and 4:0 zero
71:64      message type      type table index, 0 to 255
103:72     request ID        copied to ``out_id`` on every beat of the reply
127:104    reserved          must be zero
=========  ================  ==============================================

Every accepted command gives one message on the output stream, and messages
leave in command order. The request ID is not interpreted, so IDs need not be
unique. A command with any must-be-zero bit set reads no memory and gives a
message of zero bytes with status 2.

``cmd_ready`` is low while the queue is full, while the core domain is in reset,
and can be low at other times. The depth of the queue is not part of this
interface. A command that has been accepted while a schema write waits is held
until the write completes.


Schemas
-------

A schema is a range of field descriptors in the four schema banks and an entry
in the type table that points at it. You write both through the AHB-Lite port
(see `Register map`_).

Descriptors
~~~~~~~~~~~

There are 1,024 descriptors of 64 bits. Descriptor i is held in bank i mod 4 at
word i div 4.

=======  ===============  =================================================
Bits     Field            Meaning
=======  ===============  =================================================
28:0     number           field number, 1 to 2\ :sup:`29` - 1
31:29    wire type        must be the wire type of the kind (table below)
35:32    kind             value kind, 0 to 11
47:36    offset           byte offset of the value in the object
55:48    presence         presence bit index, 0 to 254, or 255 for none
63:56    child type       type of the submessage (kind MESSAGE only)
=======  ===============  =================================================

The loader refuses a descriptor, and writes nothing, when its number is 0, its
kind is 12 to 15, its wire type is not the kind's, its offset is not a multiple
of the kind's alignment, or its offset plus the kind's object bytes is more than
512. The child type is ignored for other kinds. Field numbers are not checked
for order or duplicates, so a repeated field of fixed count can be written as
several descriptors with the same number.

Type table
~~~~~~~~~~

There are 256 type entries of 32 bits.

=======  ===============  =================================================
Bits     Field            Meaning
=======  ===============  =================================================
9:0      first            index of the type's first descriptor
20:10    count            number of descriptors, 0 to 1,024
25:21    lines            object size in 32-byte lines, 1 to 16
26       has messages     set when the type has MESSAGE fields
31:27    reserved         must be zero
=======  ===============  =================================================

The loader refuses an entry, and writes nothing, when lines is 0 or more than 16,
first plus count is more than 1,024, or a reserved bit is set. Each type also has
a valid flag. A successful write of the entry sets the flag, a write to
``TYPE_CLEAR`` clears it, and a core reset clears all of them. The descriptors
and type entries themselves survive every reset. A type of count 0 encodes to
zero bytes.


Objects in memory
-----------------

An object of type T starts on a 32-byte boundary and spans T.lines lines of 32
bytes, so it holds at most 512 bytes. Presence bit p (0 to 254) is bit p mod 8
of byte p div 8 of the object, so every presence bit lies in the first line. A
field whose presence index is 255 has no presence bit and is always present.
The block does not check whether presence bytes overlap values.

Values are little-endian and aligned to their size. The object bytes of each
kind are given under `Encoding`_. A string field is a header of 16 bytes on a
16-byte boundary, with the 64-bit data pointer at byte 0 and the 32-bit length at
byte 8. Bytes 12 to 15 of the header are ignored. String data can start at any
byte address and be 0 to 2\ :sup:`32` - 1 bytes long. A submessage field is a
64-bit pointer. A null pointer means that the submessage is absent. A non-null
pointer must be 32-byte aligned with bits 63:48 zero.

Every object and every string's data must end at or below 2\ :sup:`48` - 1.
A root, a submessage or string data that passes that address is an error (see
`Errors`_), and no line of that object or string is read.

The block reads the graph as a tree. An object that two fields point at is
encoded once for each field, and a pointer back to an ancestor ends the command
at the nesting limit. The objects and strings of a command must not change while
the command is active. If they do, the message is still sent in order with a
valid status, but its bytes are not defined.


Encoding
--------

A message is the encoding of the root object's fields, with no outer length
prefix. Fields are encoded in descriptor order, from the type's first descriptor
to its last. A field is skipped when its presence bit is clear, and a MESSAGE
field is also skipped when its pointer is null. Every other field is encoded,
even when its value is zero. An encoded field is its tag followed by its value.
The tag is the varint of (number << 3) | wire type, 1 to 5 bytes long.

=========  ====  ============  ====  ==================================================
Kind       Code  Object bytes  Wire  Value on the wire
=========  ====  ============  ====  ==================================================
INT32      0     4             0     varint of the value sign-extended to 64 bits
INT64      1     8             0     varint
UINT32     2     4             0     varint
UINT64     3     8             0     varint
SINT32     4     4             0     varint of (n << 1) ^ (n >> 31), 32 bits
SINT64     5     8             0     varint of (n << 1) ^ (n >> 63), 64 bits
BOOL       6     1             0     0x00 when the byte is zero, else 0x01
ENUM       7     4             0     as INT32
FIXED32    8     4             5     the 4 bytes as stored
FIXED64    9     8             1     the 8 bytes as stored
STRING     10    16            2     varint of the length, then the data bytes
MESSAGE    11    8             2     varint of the submessage's size, then the submessage
=========  ====  ============  ====  ==================================================

The shift n >> 31 or n >> 63 is arithmetic. A negative INT32 or ENUM takes 10 bytes. FIXED32 and FIXED64 carry
fixed32, sfixed32, float, fixed64, sfixed64 and double values. A string of length
0 encodes as its tag and 0x00, and so does a present submessage whose encoding is
empty. The size of a submessage is the number of bytes of its own encoding,
without its tag and length.


Output stream
-------------

A message leaves as one or more beats of 32 bytes. Byte k of ``out_data`` is bits
8k+7 to 8k, and byte 0 goes first on the wire.

================  ======================================================
Signal            On each beat
================  ======================================================
``out_keep``      one bit a byte, contiguous from bit 0, and all ones except
                  on the last beat of a message
``out_last``      high on the last beat of a message
``out_id``        the request ID of the command
``out_status``    0 on every beat before the last, the final status on
                  the last beat
``out_data``      the bytes, of which those with keep bit 0 are zero
================  ======================================================

A message of zero bytes is one beat with ``out_keep`` = 0 and ``out_last`` = 1.
A message whose length is a multiple of 32 bytes ends with a full beat, with
``out_keep`` all ones and ``out_last`` = 1, and no empty beat follows it. A beat
with ``out_keep`` = 0 is sent only as the one beat of a message of zero bytes.
Two messages never share a beat, and there may be idle cycles within a message
and between messages.

======  ===============  ===================================================
Status  Name             Meaning
======  ===============  ===================================================
0       ok               the message is complete
1       memory error     a read of the command had a response other than OKAY
2       schema error     the command, schema or object broke a rule here
3       limit exceeded   the command passed a limit of `Limits`_
======  ===============  ===================================================

The message that carries an error status has the form given in `Errors`_.


AXI read master
---------------

The block reads memory in two passes. For a type with message fields, the length
pass walks the graph first and sizes each submessage, then the emit pass walks
it again and produces the message. A command whose type has no message fields
has only the emit pass. Every read has these attributes:

==================  ======================================================
Signal              Value
==================  ======================================================
``m_axi_araddr``    32-byte aligned
``m_axi_arlen``     0 to 3, and the burst never crosses a 128-byte boundary
``m_axi_arsize``    5 (32 bytes)
``m_axi_arburst``   1 (INCR)
``m_axi_arcache``   0011
``m_axi_arprot``    000
``m_axi_arid``      0 for the length pass, 1 for the emit pass
==================  ======================================================

Each pass reads every line of every object that it visits, the root included,
in bursts that end at a 128-byte boundary or at the object's last line. Only the
emit pass reads string data. It reads the lines that hold the string's bytes, in
bursts of the same kind, and reads nothing for a string of length 0. A pass can
read a line more than once, because it frees a parent's lines while it is in a
child. On return it reads them again if descriptors remain after the field that
it entered. Around a long string the emit pass also frees the lines of the
object that it is in and of a child that it has chased from it, when together
they hold more than 4 lines and the string's lines do not fit beside them in
its 48. Once the string's last read is issued, it reads that object again if
descriptors follow the string, and then the child, even where every beat of the
child's earlier read arrived after the release and was never used. While the
emit pass emits a message, it can read the root of the
next command, once every burst of the current root has been requested, when the
next command's type has no message fields, and the current root's type has no
STRING field and has been emitted to its end since the last core reset or
schema write. At most 16 reads are outstanding in total. ``m_axi_arvalid`` is low
for at least one cycle after each address transfer, so the block issues at most
one read every two cycles.

Responses must come in order within each ID and may interleave between the two
IDs. ``m_axi_rready`` is 1 at all times except while the core domain is in reset.
The block counts the beats of each read from its ``m_axi_arlen`` and does not use
``m_axi_rlast``. ``m_axi_rresp`` is checked on every beat, and any response other
than OKAY, EXOKAY included, is a memory error. An error on a beat of a root
that is read ahead ends that root's message, with zero bytes, and not the
message being emitted. If the message being emitted ends with an error, the
root is read again when its command starts, and an error on its earlier beats
is dropped. The beats of a command that has ended with an error are accepted
and dropped, and so are those of a root that was read ahead while it ran. A
read presented on the AR channel is completed even when its command ends
meanwhile, so its address transfer can follow the command's ``out_last`` beat.
No read of a command is presented after its ``out_last`` beat.


Register map
------------

The AHB-Lite port is a subordinate on ``fabric_clk``. It takes a transfer when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high at a rising edge.
IDLE and BUSY transfers get an OKAY with no wait state. ``ahb_hburst``,
``ahb_hprot`` and ``ahb_hmastlock`` are ignored, so a burst acts as single
transfers. Only 32-bit accesses to word-aligned addresses are accepted.

===============  ==============  ======  ==================================================
Address          Name            Access  Content
===============  ==============  ======  ==================================================
0x0000 + 8i      DESC_LO[i]      RW      descriptor i bits 31:0
0x0004 + 8i      DESC_HI[i]      RW      descriptor i bits 63:32
0x2000 + 4t      TYPE[t]         RW      type entry t
0x3000           ID              RO      0x4C53_0100
0x3004           CONFIG          RO      0x0400_4004
0x3008           STATUS          RO      state of the core domain
0x300C           TYPE_CLEAR      WO      bits 7:0 name a type whose valid flag is cleared
===============  ==============  ======  ==================================================

i runs from 0 to 1,023 (0x0000 to 0x1FFF) and t from 0 to 255 (0x2000 to
0x23FF). Every other address is unmapped.

A write to DESC_LO[i] goes to one staging register, which is shared by all
descriptors. It completes with no wait state and does not wait for commands. A
write to DESC_HI[i] checks the staging register and the written word as
descriptor i and, if they are accepted, stores them. The staging register keeps
its value after the commit and is cleared by a fabric reset. A read of DESC_LO[i]
or DESC_HI[i] returns the stored descriptor, never the staging register. A read
of TYPE[t] returns the stored entry whether or not the type is valid. A
descriptor or entry that has not been written since power-up reads as an
undefined value. Bits 31:8 of a TYPE_CLEAR write are ignored.

CONFIG holds the number of encode lanes in bits 3:0 (4), the nesting limit in
bits 15:8 (64) and the number of descriptors in bits 31:16 (1,024).

======  =========================  ================================================
Bit     Name                       Set while
======  =========================  ================================================
0       core in reset              the core domain is in reset
1       write waiting              a schema write waits for commands to end
2       command active             a command is active
31:3                               zero
======  =========================  ================================================

Bits 1 and 2 reach the AHB side through two-flop synchronizers, and a read
returns the value that they hold at the end of its address phase. A change in
the core domain is returned by every STATUS read whose address phase ends three
or more ``fabric_clk`` cycles after it, and by none that ends less than two
cycles after it. In between, either value can be returned. In the core domain,
bit 2 is set from the cycle after a command leaves the queue and clears one
``core_clk`` cycle after the transfer of the ``out_last`` beat of the last active
command. Bit 1 is set one ``core_clk`` cycle after a schema write reaches the
core domain and clears at the edge at which the write is performed, before the
write's AHB response.

Schema writes and wait states
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A schema write is a write to DESC_HI, TYPE or TYPE_CLEAR. It crosses into the
core domain and waits there while any command is active. A command is active
from the cycle in which it leaves the command queue, with a read of its type
entry, to the transfer of its ``out_last`` beat. This holds for every command,
whether or not it has a length pass and whether or not it is malformed. While a
schema write waits, no command starts, so every command uses the schema as it
stood when it started. The write is held with wait states for as long as it
waits. If the output stream is held by ``out_ready`` low, the write waits for as
long.

Reads of DESC and TYPE also cross into the core domain and take wait states, but
they do not wait for commands or for the passes, which give the read their bank
cycle. At the specified clocks a read takes five to eight wait states. It takes
five or six when at least two ``fabric_clk`` cycles, whatever other accesses
they hold, separate its address phase from the end of the previous DESC_HI,
TYPE or TYPE_CLEAR write or DESC or TYPE read, and up to eight when it follows
one directly, because the acknowledge of that access must first clear through
the synchronizers. Accesses to ID, CONFIG and STATUS
and writes to DESC_LO complete with no wait state.

The loader checks a descriptor or type entry before the write crosses. A refused
write gets one wait state with OKAY and then the two-cycle ERROR response, and
does not wait for commands.

Error responses
~~~~~~~~~~~~~~~

An access that fails gets the two-cycle AHB-Lite ERROR response, is not
performed, and reads as zero. These accesses fail:

- an ``ahb_hsize`` other than word (2)
- an address that is not word-aligned, or that is unmapped
- a write to ID, CONFIG or STATUS, or a read of TYPE_CLEAR
- a DESC_HI write whose descriptor the loader refuses
- a TYPE write whose entry the loader refuses
- any access to DESC_LO, DESC_HI, TYPE or TYPE_CLEAR while the core domain is
  in reset

A refused write leaves the stored value, the staging register and the type's
valid flag as they were. The AHB side sees a core reset at the third or fourth
``fabric_clk`` edge after ``core_rst_n`` is asserted, and an access to DESC_LO,
DESC_HI, TYPE or TYPE_CLEAR whose data phase has not ended by then ends with
ERROR.


Resets
------

Each reset pin is synchronized into both clocks. The logic of a domain takes its
reset at the third or fourth rising edge of its clock after the pin is asserted,
and a command, AXI or output transfer that completes at or before that edge is
lost with the rest of that domain's traffic. It works normally again from the
fifth or sixth rising edge after the pin is released. You must keep a reset
asserted for at least four ``fabric_clk`` cycles, with both clocks running. With
``test_mode`` = 1 the pins drive the resets directly. The logic of each domain
is then in reset at every rising edge at which the pin is low, and leaves it at
the first rising edge after the pin is released, so a transfer can start in the
first cycle after the release.

A core reset and a fabric reset each clear their own domain, and either one
clears both sides of the crossing between them. No port accepts a transfer while
the logic behind it is in reset. The descriptors and type entries
survive both. The far ends of the command, AXI and output links are reset with
``core_rst_n`` and must drop their own state with it.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Port
     - While ``core_rst_n`` resets the core domain
     - While ``fabric_rst_n`` resets the AHB side
   * - command stream
     - ``cmd_ready`` is low. Queued and active commands are dropped and give
       no message.
     - not affected
   * - AXI read master
     - ``m_axi_arvalid`` and ``m_axi_rready`` are low. The memory drops its
       outstanding reads.
     - not affected
   * - output stream
     - ``out_valid`` is low. A message in progress ends with no ``out_last``
       beat.
     - not affected
   * - AHB-Lite
     - DESC, TYPE and TYPE_CLEAR accesses end with ERROR. ID, CONFIG and STATUS
       work, and STATUS bit 0 is set.
     - No transfer is taken. ``ahb_hreadyout`` is 1, ``ahb_hresp`` is OKAY and
       ``ahb_hrdata`` is zero. An access in the crossing is dropped.
   * - schema
     - The type valid flags are cleared and a waiting write is dropped.
     - A waiting write is dropped, and commands may start again.

A schema write that a reset cuts off, whether it ends with ERROR or is dropped,
may or may not have been stored. The descriptor or entry then holds either its
old or its new value, and you should write it again.

A TYPE write stores its entry and sets the type's valid flag at one ``core_clk``
edge, and a TYPE_CLEAR write clears the flag at one edge. After a fabric reset
cuts off a TYPE write, the type therefore has either its old entry and old flag
or its new entry with the flag set. After a fabric reset cuts off a TYPE_CLEAR
write, the flag is either as it was or clear. A core reset clears every flag,
whatever the write did.

After a core reset every type is invalid until its TYPE entry is written again,
so a command for it ends with status 2. ``cmd_ready`` rises at the first edge at
which the core logic works normally, so a command offered from the first cycle
after the release is accepted at the sixth or seventh ``core_clk`` edge and
handled normally. At the specified clocks the AHB side sees the core domain
leave reset only after the core logic has done so. A STATUS read whose address
phase ends at the sixth ``fabric_clk`` edge after ``core_rst_n`` is released,
or later, reads bit 0 as 0. From then on, DESC and TYPE accesses work.

After a fabric reset the AHB side ignores transfers until its logic works
normally again, from the fifth or sixth ``fabric_clk`` edge after
``fabric_rst_n`` is released. As AHB-Lite requires of a subordinate in reset,
``ahb_hreadyout`` stays high and a transfer in that time is answered with OKAY
but not performed. Your first transfer must therefore start no earlier than the
sixth ``fabric_clk`` cycle after the release. It is then handled normally.


Limits
------

==============================  ===================================
Quantity                        Limit
==============================  ===================================
nesting                         64 levels below the root
submessages                     256 a command, the root not counted
object size                     16 lines (512 bytes)
submessage size                 2\ :sup:`32` - 1 bytes
string length                   2\ :sup:`32` - 1 bytes
descriptors                     1,024
types                           256
descriptors a type              1,024
presence bits an object         255
field number                    1 to 2\ :sup:`29` - 1
outstanding reads               16
==============================  ===================================

The root message is not sized and has no size limit.


Errors
------

An error ends the command. Errors found when the command starts, or by the length
pass, give a message of zero bytes with the status. An error found by the emit
pass ends the message at the next beat, with ``out_last`` and the status. The
bytes already sent stay sent, and the bytes of the message are then a prefix of
the encoding that it would have had without the error. The prefix holds no byte
from a beat with an error response, and no byte of a field whose descriptor or
pointer failed or of any field after it. A submessage whose object read fails
may already have sent its tag and length. A string whose data read fails may
already have sent its tag, its length and the bytes of the lines before the one
that failed. The block checks descriptors and pointers ahead of the fields that
it sends, so the prefix can also end before fields that come ahead of the
failing one. An empty prefix is sent as one beat with ``out_keep`` = 0. The
outstanding reads of that command are dropped as they return.

The length pass examines the root's descriptors and MESSAGE fields, and every
field of every submessage. It does not examine the root's other fields, and it
never reads string data.

======  ========================================================  ==============================
Status  Condition                                                 Found
======  ========================================================  ==============================
2       a must-be-zero bit of ``cmd_data`` is set                 at the start
2       the command's type is not valid                           at the start
2       the root object passes 2\ :sup:`48` - 1                   at the start
2       a field's offset plus its object bytes passes 32 times    by the first pass that reads
        its type's lines                                          the descriptor
2       a MESSAGE descriptor in a type whose has-messages bit is  by the first pass that reads
        clear, whether or not the field is present                the descriptor
2       a visited submessage's type is not valid                  length pass
2       a present, non-null submessage pointer is not 32-byte     length pass
        aligned, has a bit of 63:48 set, or its object passes
        2\ :sup:`48` - 1
2       a string of non-zero length whose data pointer has a bit  length pass in a submessage,
        of 63:48 set, or whose data passes 2\ :sup:`48` - 1       emit pass in the root
1       an object line read with a response other than OKAY       the pass that issued the read
1       string data read with a response other than OKAY          emit pass
3       a present, non-null submessage 65 levels below the root   length pass
3       the 257th present, non-null submessage of a command       length pass
3       a submessage whose size passes 2\ :sup:`32` - 1           length pass
======  ========================================================  ==============================

A command of a flat type (has-messages bit clear) has no length pass, so its
errors are all found by the emit pass. When a command holds more than one error,
an error of the length pass is reported before any of the emit pass, and which of
two errors of one pass is reported is not defined.


Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where the outcome is a delay only, the content of every message and
register is the same as it would be without the other request.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - schema write and a command in either pass, flat commands included
     - The write waits until no command is active. No command starts while it waits. A message that ends before the write's address phase used the old schema, and one that ends after the write's response used the new one. A message that ends in between used one or the other, never a mix.
   * - schema write and commands accepted while it waits
     - Commands can still be accepted, but none starts until the write completes.
   * - AHB read and AHB write to one address
     - AHB-Lite transfers complete in order, so a read after a write returns the written value, or the old value if the write was refused.
   * - AHB read and either pass on a schema bank or the type table
     - AHB access first, then the emit pass, then the length pass. The read does not wait for commands and takes one bank cycle from the passes.
   * - emit pass and length pass on a schema bank or the type table
     - The emit pass first. The length pass of the next command uses the cycles that the emit pass leaves free.
   * - extractor and walker on a read-data bank
     - The extractor first and never refused, then the emit pass, then the length pass. Fields of one slot whose values lie in one bank but in different lines are read one line a cycle.
   * - emit pass and length pass on the read buffer
     - The emit pass may hold 48 lines and the length pass 16, so neither blocks the other and ``m_axi_rready`` stays high.
   * - length pass and emit pass on the length caches
     - The two caches alternate with every command, flat and malformed ones included. A command starts only when the previous one has been handed to the emit pass, so its length pass never uses the cache that the emit pass is reading.
   * - the two passes on the AXI read address channel
     - The passes take turns, and a read is issued at most every other cycle.
   * - output stream held by ``out_ready``
     - The block stalls and then stops reading. Nothing is lost.
   * - R beats of the two IDs
     - Any interleaving is accepted.
   * - reset of either domain and traffic
     - As given in `Resets`_.
   * - access in the first cycle after a reset
     - As given in `Resets`_.

The length pass of one command runs beside the emit pass of the command before
it. More than two commands can be active at once, because up to four messages
can wait in the output buffers while ``out_ready`` is low. Commands start in
command order.
