Design review
=============

Before design work started, the plan was checked by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. Findings R1 to R15 come
from that review, and the plan was revised for each. Findings S1 to S4 held for
the revised plan and were closed while this specification was written.

Each finding is covered by a testbench run (``test=NAME``), a run record or a
sign-off check. In the tenth whole sign-off run (commit ``128cad7``, release
1.0) the twelve testbench runs passed on the RTL in the sign-off bench check,
the 24 gate-level runs passed, and coverage reached 99.85% of lines and 98.84%
of branches. The mutant check caught 28 of 30 mutants in every module and 19
of 20 in the control logic, in the frozen and in the ECO'd block, and the
survivors are listed in `Surviving mutants`_. The gate-level runs had failed
the corner-case run in the sixth whole sign-off run, because one of its cases
read descriptor slots that the loader had refused to write, and so the banks'
start-up content (see the sign-off run record). The case was corrected before
the seventh run. A row is marked passed
when every testbench run that covers it passed. Where a run record or a sign-off
check covers a row, its status says what the record shows or that the check has
not run.

The RTL departs from the revised plan in a few points that the specification
states: the stack frame, presence bits held for two visits, a scout that runs
one level ahead, and string data that passes through the extractor and the
lanes. The specification and interface as built were reviewed again against
the requirements, and the findings of that review are in `Review of the built
architecture`_.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 16 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Five or six lanes cannot take one field a cycle each. Four single-port
       schema banks and four read-data banks give at most four descriptors and
       four words a cycle, so 1,024 fields at six lanes take 256 cycles (0.67 a
       lane).
     - serious
     - ``LANES`` stays at 4 unless synthesis passes about 100,000 cells. A
       design far from 80,000 cells corrects the planned size.
     - first synthesis run record (cell count, ``LANES``), ``test=workload``
     - passed, 69,234 cells at first synthesis
   * - R2
     - The 32-byte output beat caps the lane rate. 1,024 negative INT32 fields
       take 12 bytes each, 48 bytes a cycle from four lanes, so at most 0.67 a
       lane, and the figure named no workload.
     - serious
     - The field-rate workload is defined (flat types on a block boundary whose
       descriptor blocks encode to at most 32 bytes each, memory latency 32
       cycles), and the limit of blocks that encode to more, 32 / (``LANES``
       times the mean size) for wider fields, is stated.
     - ``test=workload``, ``test=corner_cases`` (wide fields against the
       stated limit)
     - passed
   * - R3
     - The length pass could not run beside the emit pass, which takes all four
       schema banks every cycle. Back-to-back dense messages ran at 0.5 a lane
       while the body-windowed figure still read 0.99.
     - serious
     - Flat types skip the length pass, the root is never sized, the emit pass
       keeps priority on the banks, and the back-to-back nested rate is printed.
     - ``test=workload`` (``nested_field_rate_per_lane``, and no read with ID 0
       for flat commands)
     - passed, nested rate 0.0493 in the tenth whole sign-off run (see
       `Run records`_)
   * - R4
     - Read-buffer slots were both the store and the limit on outstanding
       reads, with no quota a pass. A 4 KB object never became resident, two
       passes holding 8 slots each deadlocked, and a chain of one-slot parents
       filled all 16 slots at depth 16.
     - serious
     - Lines are reserved per read (arlen + 1) and freed when read. The emit
       pass may hold 48 lines and the length pass 16. Parents' lines are
       released on descent. Objects are 32-byte aligned and at most 512 bytes,
       and a larger type entry gets an AHB ERROR.
     - ``test=limits`` (two 512-byte objects in both passes, 64-level chain),
       ``test=workload`` (4 KB strings), ``test=ahb`` (refused entry)
     - passed
   * - R5
     - A length-pass frame needed 71 bits (45-bit pointer, 10-bit index, 8-bit
       type, 8-bit pre-order number) and the stack word has 64.
     - serious
     - A frame holds the parent's 43-bit line address, its type (8 bits) and
       the index of the MESSAGE descriptor entered (10 bits), with 3 bits spare.
       The parent's type entry is read again on return. The length pass keeps
       pre-order numbers in a 64 by 8-bit register array.
     - ``test=limits`` (64 and 65 levels in both passes)
     - passed
   * - R6
     - ``out_status`` could not be valid on every beat. A 4 KB string needs 129
       beats against a 128-beat buffer, so an SLVERR on string line 100 comes
       after 99 beats have left with status 0.
     - serious
     - ``out_status`` is final on the ``out_last`` beat. An emit-pass error
       ends the message at the next beat and drops the command's returning
       reads. A length-pass error gives a message of zero bytes.
     - ``test=errors`` (SLVERR mid-string, DECERR on an object line in each
       pass), ``test=backpressure``
     - passed
   * - R7
     - A schema write between the two passes broke the framing. A field
       renumbered from 15 to 16 after the length pass stored a size of 2 made
       the emit pass send 3 bytes under a prefix of 2.
     - serious
     - A schema write waits while any command is active, and no command starts
       while a write waits (completed by S2).
     - ``test=schema_race``
     - passed
   * - R8
     - Clock gates kept gated registers out of reset. The 256 type valid flags
       and the queue pointers are clocked only on their enables, which are 0 in
       reset, so they kept power-up values and X in four-state simulation.
     - serious
     - Every clock gate ORs its enable with its domain's synchronized reset.
     - the four-state reset simulation, ``test=reset_core``,
       ``test=reset_fabric``
     - passed, and in the tenth whole sign-off run the four-state reset
       simulation of the RTL found no control output unknown (350 samples)
   * - R9
     - The pointer chase ignored RRESP. A DECERR line with zero data read as a
       null pointer and the message left with status 0. With other data the
       walker read an address that no command named.
     - serious
     - The chase checks the response. An error issues no read and ends the
       pass with a memory error.
     - ``test=errors`` (DECERR on a pointer line, with zero and non-zero data)
     - passed
   * - R10
     - A clock spine fed from the west adds about 0.4 ps a micron, so the
       command registers near x = 50 um and ``out_data`` near x = 320 um differ
       by about 110 ps, against the 30 ps that sign-off allows port registers.
     - serious
     - An M6/M7 trunk to the middle of the strip and a balanced tree to eight
       taps, with the leaves under each tap built to one latency.
     - routing run record, sign-off clocks check at every corner
     - passed in the tenth whole sign-off run (18.9 ps), see below
   * - R11
     - Swapping an SLVT flop for an LVT one costs 19 to 25 ps at SS, which uses
       up the 20 ps kept for the kit update before the wire capacitance adds
       about 10 ps.
     - serious
     - Synthesis maps every flop to LVT, and only the layout's setup repair
       takes a flop to SLVT. The ECO swaps every banned cell and repairs what
       the update breaks by resizing, Vt swaps and buffering within the
       frozen outline.
     - ECO run record (banned-cell count, slack after the update, the ECO'd
       block's sign-off, a trial with SLVT flops)
     - passed in the tenth whole sign-off run: 28,185 banned instances to
       none, +5.9 ps at SS on the updated kit, frozen check 7 of 7, see below
   * - R12
     - The root would take a length-cache word, leaving 255 submessages.
       Presence bits and a string's length word can meet a field in one
       read-data bank.
     - minor
     - The root is not sized. Bank conflicts and their cycle are stated.
       Presence bits are held in registers for the two open visits, copied from
       the R capture register as each first line arrives, and a parent gets
       them back when its first line is read again on return. They are not
       held for every open level, but they never take a read-data bank cycle,
       so they cannot meet a field in a bank, which is the case the finding
       shows.
     - ``test=limits`` (256 and 257 submessages), ``test=corner_cases`` (bank
       conflicts)
     - passed
   * - R13
     - Whether the root takes a frame, what a 32-bit size overflow does, the
       priority of AHB readback and the number of reset synchronizers were not
       stated.
     - minor
     - The root takes no frame. A size above 2\ :sup:`32` - 1 ends with limit
       exceeded. Readback has the write's priority on the banks. There are four
       reset synchronizers.
     - ``test=limits`` (size overflow), ``test=ahb`` (readback),
       ``test=reset_core``, ``test=reset_fabric``
     - passed
   * - R14
     - About 1,300 SRAM inputs need 50 ps of hold at every corner, about 6,500
       buffers at the pin edges.
     - minor
     - Counted in the plan (6,430), and the channels are sized for them.
     - placement and routing run records
     - hold met with twice the buffers, see below
   * - R15
     - The chip's drop above the M9 pins adds to the block's.
     - minor
     - No change. The block is one level, and the requirements give it 3% a
       rail.
     - sign-off ir check
     - passed on the layout of 947faf8 (2.11% and 2.62%) and in the tenth
       whole sign-off run (the same), see below
   * - S1
     - The asynchronous assertion of a reset reached the synchronously reset
       logic and the clock-gate enables at any point in the cycle. A flop or a
       gate's latch could go metastable, and some registers entered reset one
       edge before others.
     - serious
     - Two further flops without reset follow each reset synchronizer, so
       assertion is synchronized as well as release.
     - ``test=reset_core``, ``test=reset_fabric``, the four-state reset
       simulation
     - passed, and in the tenth whole sign-off run the four-state reset
       simulation of the RTL found no control output unknown (350 samples)
   * - S2
     - Schema writes were not ordered against commands that skip the length
       pass. A write could land while a flat command was being emitted, which
       then used two schemas.
     - serious
     - Every command, flat ones included, is active from its first type-table
       read to its last output beat. No command starts while a write waits.
     - ``test=schema_race``
     - passed
   * - S3
     - Read-buffer lines were freed while later field slots still needed them,
       and a parent's lines were released at descent before its earlier slots
       had been read.
     - serious
     - A line is freed only after the extractor has read the last slot that
       needs it. On descent the release waits, not the child's read.
     - ``test=random`` (seeds 1 and 2), ``test=limits``,
       ``test=corner_cases`` (descent at a line's last slot)
     - passed
   * - S4
     - The pointer chase missed its 5 cycles when the first child pointer was
       null or absent, because only the first MESSAGE field's pointer was
       prepared.
     - serious
     - The next four MESSAGE fields from the scout's cursor, with their child
       types, are prepared before the child's first line arrives, and the first
       present non-null one is picked.
     - ``test=chase`` (deep chain and right-only tree)
     - passed, 4 cycles in the tenth whole sign-off run


Run records
-----------

R3 is covered by the nested figure of the workload run, which is recorded and
not bounded. The sign-off bench check gave 0.0493 in the sixth to tenth whole
sign-off runs (the eighth, on the large-root revision that was later taken out,
gave 0.0787). The second to fifth runs gave 0.0497, before the early next root,
the string line release and the chase of eight candidates. A workload run on
commit ``6045cfc``, which opened the next root early but had neither of the
other two changes, gave 0.0498. Each figure belongs to its own RTL.

R10 is covered by the routing record and the whole sign-off runs. In the tenth
whole sign-off run the sign-off clocks check passed at every corner: the
registers of ``core_clk`` arrive 377 ps after the pin at the slow corner with
37 ps of skew, and the registers on port paths lie within 18.9 ps of their mean
arrival at every corner (18.0 ps at SS), inside the 30 ps window.

R11 is covered by the ECO run record and the tenth whole sign-off run (commit
``128cad7``). The frozen database, built on the installed kit's cells, held
28,185 instances that the update bans: 27,640 smallest-drive AOI and OAI cells
and 545 SLVT flops that the layout's setup repair had chosen. The ECO swapped
every one of them, added 8,310 cells, took two clock gates of the emit pass to
LVT and met setup by 4.2 ps at SS in its own timing. The ECO'd block's
sign-off on the updated kit measured +5.9 ps of setup at SS and +5.9 ps of
hold at FF, and its frozen check passed all 7 items, with the two clock gates
listed under its ``except``. The pending list holds no frozen row. Before the
frozen design was built on the installed kit's cells, synthesis and the flow
barred the fractional-drive cells and the SLVT flops from the start: the fifth
run's database held no banned cell, the ECO changed nothing and left 16.6 ps
after the update, and the frozen check refused to compare the layout with an
unchanged copy of itself. A trial with
SLVT flops allowed in synthesis showed the cost that the finding expects:
swapping 154 of them back to LVT took 22.3 ps at the slow corner, and resizing
won back 4.4 ps.

R14 is covered by the placement and routing records. Hold repair on the first
netlist added 14,196 buffers at 6,977 endpoints, about twice the 6,430 that the
plan counted. They fitted, since the router finished with no violation and the
floorplan check passed on the final layout. The flow repairs hold again on the
extracted wires after the first detailed route. In the tenth whole sign-off
run the sign-off hold slack was +5.8 ps at the fast corner, and +5.9 ps in the
ECO'd block on the updated kit.

R15 is covered by the sign-off IR check. With the M9 supply straps at a 43.2 um
pitch the drop reached 9.3% at the east output buffer, and the standard cells
alone stayed under 1.4%. The power check gives every macro its Liberty
internal power at the workload's activity in addition to the specification's
2.5 mW, about 7.9 mW for each register file, so the macros carry 158 of the
181 mW. Tightening the upper mesh to a 10.8 um pitch on M7, M8 and M9 brought
the drop to 3.05% on VDD and 3.17% on VSS, at a read-data bank, just over the
3% limit. Widening the M5 straps over the macros from 0.12 to 0.216 um then
brought it to 2.11% and 2.62%, with DRC and routing clean (see the sign-off run
record).


Review of the built architecture
--------------------------------

The specification and interface that describe the design as built were given,
with the requirements and nothing else, to a reviewer, who worked cases through
them as before. Findings F1 to F13 come from that review. F4 is fixed in the
RTL by the early next root, F3 (a) and (b) by the chase of eight candidates,
and F1 in part by the string line release, whose figure is still missed. F2 is
a wait at the length pass's quota, which the specification counts as
contention, and F3 (c) is a wait of the design that stays open. Each is
covered by a figure that the testbench prints. The other findings are answered
in the specification or the interface, which now state what the RTL does. F12
is also fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 16 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - F1
     - Strings cannot move 32 bytes a cycle while a large object is buffered.
       A string line stays reserved for about 38 cycles: one from the read's
       acceptance to its reservation, 33 + j more until beat j arrives, then
       the bank read and the release, and two until the quota sees the
       release. The string alone
       needs about 38 of the emit pass's 48 lines. A 16-line root holds its
       lines until after ``SLOT_END``, which leaves 32 lines and about 27 bytes
       a cycle. If a MESSAGE field after the string was chased before the
       string's header arrived, its child holds 16 more lines and the rate
       falls to about 13 bytes a cycle.
     - serious
     - The quota that a string needs is derived from the memory latency: 44
       lines (see `Review of the string line release`_). Around a string that
       does not fit beside its visits, the emit pass releases the lines of the
       walk's object and of the chased child, streams the string, and reads
       both again after the string's last read, chasing nothing meanwhile.
     - ``FIGURE string_bytes_per_cycle_large_root``, workload run: 16.718
       from each string's first output beat to its last (16.179 over whole
       bodies, against 9.596 before the release)
     - open: the string streams at a line a cycle, but its last beat waits
       for the fields after it, whose lines are read again (see L2)
   * - F2
     - The length pass's quota of 16 lines holds up the chase below a 16-line
       parent. The parent's bursts take all 16 lines first, and lines in flight
       cannot be freed before they arrive, so the child's read comes about 18
       cycles after the pointer against 5. A 13-line parent with a 4-line
       child burst does the same.
     - serious
     - The wait is for read-buffer lines at the pass's quota, which the
       specification counts as contention. A chase ahead of the parent's later
       bursts would deadlock at the quota, because the parent must be resident
       before the walk leaves it. The length pass's descent no longer waits for
       its sizer, which shortens the wait.
     - ``FIGURE length_pass_chase_cycles``, chase run on ``c371fea``: 25 cycles
     - answered, contention
   * - F3
     - The 5-cycle chase is missed without contention in three cases. (a) Four
       null MESSAGE fields come before the present one. Its child type needs a
       type-table read, ready in cycle 3 at the earliest, when the line has
       left the capture register, so the pointer is read back, about 7 to 8
       cycles. (b) A memory with a latency of 1 cycle returns the child's line
       before its window is ready, and the pointer is read back. (c) The
       parent's line arrives while the walk is still in the grandparent, behind
       about 200 scalar fields. The chase waits about 15 cycles for the walk and
       then reads the pointer back, over 20 cycles in all.
     - serious
     - (a) and (b) are fixed: the window holds eight candidates, a pointer
       word is copied from the capture register and resolved a cycle later,
       a word of the first line is taken from the visit's first-line register,
       and only the picked candidate's type entry is needed. The length pass
       descends without draining its sizer, so its walk keeps pace with a
       1-cycle memory. (c) stays a wait of the design (see C1).
     - ``FIGURE chase_cycles_null_window`` (a),
       ``FIGURE chase_cycles_fast_memory`` (b) and
       ``FIGURE chase_cycles_deep_walk`` (c), chase run on ``c371fea``: 4, 5
       and 173 cycles (length pass; the emit pass gave 4, 5 and 124)
     - (a) and (b) passed, (c) open
   * - F4
     - Back-to-back flat messages leave about 38 to 44 idle output cycles
       between bodies, because the next command's root read starts only when
       the emit pass is idle. With 480 two-byte fields, a body of about 118
       cycles, the sustained rate is about 0.75 fields a cycle a lane. The
       field rate over bodies alone does not show this.
     - serious
     - Fixed. The emit pass opens the next flat command's root in its second
       visit once the current root's bursts are requested, fetches its
       descriptors behind the current root's, and moves to it with no slot
       cycle, the first slot of the new message ending the old one (see
       `Review of the throughput revision`_).
     - ``FIGURE sustained_field_rate_per_lane``, workload run
     - passed (0.9984)
   * - F5
     - The length caches hold two 32-bit sizes a word with the write mask tied
       to all ones, so every size write would overwrite the other half.
     - serious as stated
     - Does not hold. ``length_cache`` writes a size by reading its word,
       merging the size into its half and writing the word back. A write holds
       the cache for four cycles and a read for three. The specification did
       not say so and now does.
     - ``test=limits`` (256 submessages, so both halves of every word)
     - passed
   * - F6
     - The field-rate figure reads above what a lane can do (1.0133), because a
       body counted from its first beat to its last leaves out the cycles
       before the first beat.
     - minor
     - The body's window at the output port is extended back by the fields
       that lie wholly inside its first beat, so that it holds every cycle in
       which the body's fields are encoded and the figure cannot pass 1.0
       (see T1). The sustained rate of F4 counts the cycles before and between
       bodies.
     - ``FIGURE field_rate_per_lane`` (0.9903), and
       ``FIGURE sustained_field_rate_per_lane`` (0.9984), workload run
     - passed
   * - F7
     - A 4 KB string body is 4,099 bytes in 129 beats, not 128, and a bound of
       31.7 allows no edge cycle in each body.
     - minor
     - The specification gives the body as a tag, a 2-byte length and 4,096
       bytes, 4,099 bytes in 129 beats, and the figure as the aggregate over
       all six string bodies of the workload run. The bound then allows one
       cycle beyond 129 a body in the six together.
     - ``test=workload`` (``string_bytes_per_cycle``)
     - specification fixed
   * - F8
     - The chase figure did not match the pick rule when an earlier null
       field's pointer lies in a later line, and the chase run's node layout
       was not given.
     - minor
     - The specification gives the graphs of the chase run and counts every
       chase from the last beat on which the pick depends. A right-only tree
       with the null pointer in the line after the chosen one is in the chase
       run.
     - ``test=chase`` (``FIGURE chase_cycles_later_line``: 4 cycles)
     - passed
   * - F9
     - The stage budget left out the derates on the launch and clock paths and
       had no flop-to-SRAM column. At 218 × 1.05 × 1.10 = 252 ps of access and
       about 10 ps of clock-path OCV, an SRAM-to-flop stage keeps about 357 to
       367 ps, not 378.
     - minor
     - The table is recomputed with the 5% late derate on the launch, 10 ps
       for the clock paths and a flop-to-SRAM column: 537, 368 and 496 ps, the
       SRAM columns marked as estimates. The timer takes the macros' 10% in
       place of the 5%, so the access counts 240 ps. Multiplied, it would leave
       357 ps.
     - sign-off setup check at the slow corner
     - specification fixed; setup missed by 1.2 ps at the slow corner in the
       sixth whole sign-off run, on input port paths, and met by 35.7 ps after
       the port-budget fix (sign-off's slack check alone)
   * - F10
     - The string rate is 8 × ``LANES`` bytes a cycle, and the lane of a field
       (index mod 4) is not defined for ``LANES`` other than 4.
     - minor
     - The specification states that the RTL is built and verified for
       ``LANES`` = 4, that strings move 8 × ``LANES`` bytes a cycle, and that
       other values are not supported by this revision. Synthesis gave
       80,331 cells besides the 17 macros in the tenth whole sign-off run, so
       the sizing rule keeps 4.
     - first synthesis run record, sign-off's size check (cell count)
     - specification fixed
   * - F11
     - The interface did not say how a message whose length is a multiple of
       32 bytes ends, with a full last beat or with an extra empty one.
     - minor
     - Stated from the RTL: it ends with a full beat, ``out_keep`` all ones and
       ``out_last``, and no empty beat follows. An empty beat is sent only for
       a message of zero bytes, which also corrects the error section.
     - a check in the output monitor, in every run, that a message with bytes
       has no empty beat, and messages of 32 to 4,096 bytes in
       ``test=corner_cases``
     - passed
   * - F12
     - The interface did not say what happens to a root object that passes
       2\ :sup:`48` - 1.
     - minor
     - The walker now checks the root's end when the command starts, as the
       passes check a child's. The root's last line is compared with the top
       of the 43-bit line address when the type entry arrives, and a root that
       passes 2\ :sup:`48` - 1 ends the command with status 2 and a message
       of zero bytes, with no read of its lines. The interface states this.
     - ``test=limits``: three roots that pass the top give status 2 with no
       read, and a root that ends exactly at the top is read normally
     - passed
   * - F13
     - The interface did not give the type valid flag after a TYPE or
       TYPE_CLEAR write cut off by a reset, the largest number of wait states
       of DESC and TYPE reads, or the lag of STATUS bits 1 and 2.
     - minor
     - Stated from the RTL. An entry and its flag change at one core edge, so
       a cut-off write leaves both old or both new, and a core reset clears
       every flag. A read takes five to eight wait states, at most six with two
       idle cycles before it. STATUS bits 1 and 2 lag the core domain by two to
       three ``fabric_clk`` cycles.
     - ``test=reset_fabric`` with cut-off TYPE and TYPE_CLEAR writes (both
       outcomes seen), every DESC and TYPE read held to five to eight wait
       states, and ``test=ahb`` for STATUS bit 2 and the clearing of bit 1.
       The setting of bit 1 cannot be seen with one AHB manager, because the
       STATUS read waits behind the write.
     - passed, except the setting of STATUS bit 1, which is not checked


Review of the throughput revision
---------------------------------

The revision that opens the next root early was given, as replacement text for
the specification, with the requirements and the specification before it, to a
reviewer who had no part in it, before its RTL was written. Findings T1 to T7
concern it. Other findings of that review concern the pointer chase and the
string lines.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 16 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - T1
     - The field rate was counted over the cycles in which a body's fields are
       encoded, which are not seen at the ports.
     - medium
     - The testbench's window is defined at the output port, extended back by
       the fields wholly inside the first beat, from the reference model.
     - ``FIGURE field_rate_per_lane``, workload run
     - passed (0.9903)
   * - T2
     - The 0.99 bound holds only when the flat type starts on a block boundary,
       and the packer's share of the moves was stated, not derived.
     - medium
     - The specification states the type's 408 fields in 102 blocks, the
       packer's cost of at most one cycle a move, the measured cost of 2
       cycles over 11 moves and the window's ends, and the margin of 10
       cycles. A move that always found a full window would exceed the
       margin by one cycle.
     - ``FIGURE sustained_field_rate_per_lane``, workload run
     - passed (0.9984)
   * - T3
     - A message's last beat waits for the next root's opening item, which
       might wait for the next root's lines.
     - low
     - The move does not wait for the next root's lines, and the opening goes
       out as ``SLOT_START`` with the next bit when no fields are ready, so
       the last beat is not held by the next root's reads.
     - ``test=backpressure``, ``test=random``
     - passed
   * - T4
     - The worked reset cases named registers that were not defined, and the
       fabric-reset case claimed more than the interface does for a write that
       the reset cuts off.
     - low
     - The registers are named in the specification, and the interface's
       wording on cut-off writes is kept.
     - ``test=reset_core``, ``test=reset_fabric``
     - passed
   * - T5
     - A next root with message fields, opened early, would have its chases
       wait for the end of the current message, beyond the chase bound.
     - high
     - Only a root whose type has no message fields is opened early.
     - ``test=chase``, workload run (nested messages)
     - passed
   * - T6
     - An error beat of the next root would end the current message, whose
       reads were all OKAY.
     - high
     - The error is recorded against the next root, whose message ends with a
       memory error and zero bytes, and the current message ends as usual.
     - ``test=errors`` (error beats of early roots, and roots dropped at an
       error), ``test=random``
     - passed. An early root's error beat on line 0 or 9 arrives with 30 or
       28 beats of the message before it still to leave, and that message
       ends with status OK. A message that ends with an error while the next
       root is open has that root read a second time, and its message is
       whole. Copies of the RTL in which the early root's error ends the
       current message, or the dropped root is not read again, fail the run.
   * - T7
     - A string of the current root that starts after the next root was opened
       meets the release of lines at a string, and runs short of lines.
     - high
     - The next root is opened only when the current root's type is known to
       have no STRING field, from a flag per type that a complete walk sets and
       a waiting schema write clears.
     - workload run (string messages), ``test=random``
     - passed


Review of the revised pointer chase
-----------------------------------

The same review worked cases through the revised pointer chase, given as
replacement text for the specification before its RTL was written. Findings C1
to C5, X1 and X2 concern it. The chase rows of the specification now list the
waits that the design keeps.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 16 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - C1
     - The scout reads a descriptor block every three cycles, so a deep chain
       whose MESSAGE field follows 48 BOOL fields gives a chase of 10 cycles
       in the emit pass with the 32-cycle memory, and 200 BOOL fields set the
       emit pass's deep-walk figure. The length pass's 20 cycles in the same
       chain come from its walk, which sizes the 48 fields at one a cycle.
     - serious
     - No RTL fix in this revision. Planned: a register of the MESSAGE kind of
       every descriptor, kept by the schema loader, from which the scout finds
       the next eight MESSAGE fields without reading the blocks between them.
       The specification lists the scan as a wait of the design.
     - ``FIGURE chase_cycles_deep_walk`` (emit pass 124 cycles); ``test=chase``,
       scout scan chase (emit pass 10 cycles, length pass 20)
     - open
   * - C2
     - A window that follows eight absent candidates is scanned only then, so
       a pointer in a line that has already arrived is read back (about 11
       cycles with the 32-cycle memory).
     - serious
     - No RTL fix in this revision. Absent candidates no longer take a
       type-table read. The specification lists the window as a wait of the
       design.
     - ``test=chase``, window chase (11 cycles in both passes with the
       32-cycle memory, 17 with a 1-cycle memory)
     - open
   * - C3
     - The scout's schedule was given two ways, and the fast-memory count of 5
       held under only one of them.
     - medium
     - The specification gives one schedule: block read in P + 2, placed in
       P + 4, first type entry registered at the end of P + 6.
     - ``test=chase`` (``FIGURE chase_cycles_fast_memory``: 5 cycles)
     - passed
   * - C4
     - The pick waits until the visit's last burst has left the read request
       register, so with a 1-cycle memory a chain of 16-line objects gives 10
       cycles in the emit pass. The length pass's 25 cycles in the same chain
       are a wait at its quota, which the 16-line parent fills.
     - medium
     - No RTL fix in this revision. The pass has one burst sequencer, which
       the chase takes over. The specification lists this as a wait of the
       design.
     - ``test=chase``, visit bursts chase (emit pass 10 cycles, length pass
       25)
     - open
   * - C5
     - The cycle table did not name the depth and submessage limit checks.
     - low
     - The pick's row names them, and the text says that they are compared a
       cycle ahead.
     - ``test=limits``
     - passed
   * - X1
     - A beat with an error response was said to end the pass, which would end
       the wrong message once a pass reads ahead for the next command.
     - serious
     - The specification ends the command that the beat was read for.
     - no run: no pass reads for a second command in this revision
     - specification fixed
   * - X2
     - A pointer read back through the visit's map could come from a line
       that the visit no longer holds.
     - serious
     - A word is taken from the first-line register or read back only while
       the visit's count of arrived lines covers its line, and the candidate
       otherwise stays open until the line is captured again.
     - ``test=corner_cases``, the case of row L3, once the string release
       let visits give up their lines
     - specification fixed; the RTL failed the case until ``24a40c8`` (row L3)


Surviving mutants
-----------------

The sign-off's mutant check left four of 30 mutants in every module and four
of 20 in the control logic alive in the sixth whole sign-off run (commit
``17ffa69``), within the check's bars. In the ninth whole sign-off run (commit
``427d84c``), with the cases for the reset and read-back mutants added, it
left two of 30 and four of 20 alive. Three of these were new to the draw, all
in the emit pass's walker: the held first line's pointer for one candidate
(line 949 of ``walker_pass.sv``), the fifth candidate's flat flag (line 1217)
and the early root's residency (line 741). The others are the clock gate, the
early next root and the output stream rows below. Each survivor was answered
by a case in the testbench or by the reason that no port can show it, and none
by a change to the design. Each case named below was seen to fail on a copy of
the RTL with the mutant applied and to pass on the design. The cases for the
three new survivors came after the ninth run, so its mutant check did not
count them. The tenth whole sign-off run (commit ``128cad7``), whose bench
held them, left two of 30 and one of 20 alive in the frozen and in the ECO'd
block: the clock gate, the early next root and the output stream rows below.
The fourteenth run (commit ``1273468``) left two of 30 and two of 20 alive in
both blocks, the same three and the early root's residency again, which the
packer's held last beat had brought back under the whole-beat case's limit (see
its row). The fifteenth run (commit ``d7aef20``), whose bench holds the tighter
checks, left two of 30 and one of 20 alive in both blocks, the same three.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why the testbench does not catch it, and what does
   * - ``clock_gate``: the test enable inverted on the command port's clock
       gate in ``cmd_queue``
     - The gate then passes every clock and only clock activity changes, which
       no port shows. The probed build (``make check-probes``, among the
       project's own checks) checks at every clock gate that the gated clock
       does not pulse in functional mode while the enable is low, and fails
       on this mutant (9,612 pulses in the workload run). The sign-off's
       mutant check runs only the port-level bench, so it still counts the
       mutant as a survivor. The equivalence checker proved the command
       queue with the mutant equal to the design in 25 s (``make
       prove-mutant`` with scope ``cmd_queue_seen``, see
       ``tools/README.rst``), with ``scan_en`` low and the command data
       compared only while ``command_valid`` is high, and its control (the
       gate's enable stuck at 0) unequal. With the data compared in every
       cycle the two differ, because a reset copies the port register into
       both entries while the queue is empty, and with the mutant that
       register holds the last ``cmd_data`` instead of the last one taken.
       The walker loads the command data during a reset too, but loads it
       again from a valid command before it uses it. ``make prove-command``
       (``tests/formal/run_command``) proves that step with the
       command data unknown while ``command_valid`` is low, carried through
       the logic as unknown bits, so that a signal proved known is the same
       for every value of that data. The walker's front, with both passes
       cut to free outputs, is proved by PDR (8 of 8 assertions in 14 s):
       the command handshake, the type-table read, the front state and both
       passes' start signals stay known, and each pass's command is known
       from its first start since the reset. Its control, whose taken
       command loads only in reset, fails at step 3. Each pass is then
       proved by k-induction to keep every output and its stack ports known
       while its command is unknown until its first start since the reset
       (62 of 62 assertions for each pass, 11 properties and 51 supporting
       invariants that state when each register is known). A reset of
       several cycles does load the unknown command into the root's visit,
       the held block's error flags, the stacked frame and the root's type,
       because every clock gate opens during reset, and each of them is
       loaded again from a valid command before it is used. The controls of
       the passes (a pass that takes the status while idle) fail at step 2.
       ``make prove-command`` prints ``PROVED`` in about 9 minutes on four
       processes, and CI runs it. With the equivalence checker's result on
       the queue, these proofs make the mutant equivalent at the block's
       ports in functional mode, so that only its clock activity differs.
       That the separate proofs compose is argued, not proved by one run:
       the inputs that the passes take from the front are registers, the
       netlist has no combinational loop, and only the queue and the walker
       read the command data. The sign-off mutant check still counts the
       mutant as a survivor, because no port-level test kills it.
   * - ``reset_sync``: ``~test_mode`` stuck at 1 in the synchronized reset
       of ``u_fabric_reset_core``
     - Caught by ``test=reset_fabric`` from commit ``d24520b``. The run ends
       in test mode with both clocks at 5.0 ns and reads a descriptor in the
       first cycle after a fabric reset. The design takes 9 wait states, as
       for the same read well clear of the reset. The mutant holds the core
       side of the crossing in reset for four more core edges, so the read
       takes 11 and the run fails.
   * - ``walker_pass``: the read-back hit of the eighth candidate stuck at 0
       in the length pass
     - Caught by ``test=chase`` from commit ``da48251``. A chain of a type
       with eight MESSAGE fields in two lines, the first seven null, is read
       with a memory latency of 1 cycle. Line 1 then arrives before the scout
       has scanned the last four candidates, and the length pass reads the
       eighth pointer back. The mutant never takes it, so the length pass
       stops and the run fails on the message that never leaves. On the
       design the chase of this case is 22 cycles in both passes, above the
       bound of 5. No limit holds it.
   * - ``walker_pass``: ``!chosen[walk_visit]`` stuck at 1 in the condition
       that opens the next root early
     - No port can show it, because the term never changes the condition. A
       visit's chosen flag is set only by a chase applied from that visit.
       The chase needs a present candidate, so at the same edge the scout
       writes 0 to the visit's flag for all candidates decided. Neither flag
       changes again until the visit is created anew, which clears the chosen
       flag. ``decided_all[walk_visit]`` therefore implies
       ``!chosen[walk_visit]``. A copy of the RTL that printed every cycle in
       which both flags were set printed none in the twelve bench runs, and
       the mutant passed all twelve. The equivalence checker on the emit pass
       alone, every input free (``make prove-mutant`` with scope
       ``emit_pass``, see ``tools/README.rst``), ended without an answer at its
       budget, and so did its control, the same term stuck at 0, which must
       differ. A property proof then settled it: ``make prove-chosen``
       proves by PDR on the same top, every input free except
       ``test_enable`` held low, that no reachable state has both flags set
       for either visit (2 of 2 assertions in about 20 s), and its control,
       the chosen flag kept when a visit is created anew, fails at step 15
       of a bounded check (``tests/cases/mutants/README.rst``). The mutant is
       therefore proved equivalent in functional mode. The sign-off mutant
       check still counts it as a survivor, because no test kills it.
   * - ``out_stream``: the first-beat condition of a message entry's ID stuck
       at 1
     - Every valid beat of a message carries the ID of the entry that holds
       it, so the mutant loads the same ID in functional operation. The byte
       packer takes a new ID only when it opens a message, and it takes an end
       item only in the cycle in which it sends the last beat, so the last
       beat carries the ID of the first. ``out_ready`` acts only on the reads
       from the output buffers, never on the entries, so backpressure with the
       next message already in the buffer cannot change this. The mutant
       passed all twelve bench runs, the backpressure run among them. The
       equivalence checker did not prove this (``make prove-mutant``, see
       ``tools/README.rst``): on the whole block it stopped at its time budget
       without an answer, and on the packer and output stream with free
       inputs it found a difference for items outside any message, which the
       extractor does not send. A core reset shorter than a cycle after a
       non-first beat also leaves the entries' stored IDs different, seen on
       ``out_id`` while ``out_valid`` is low, where the interface defines no
       value. A property proof then settled the case of a valid beat:
       ``make prove-id`` proves on the packer and output stream, scan off,
       every other input free and the items at the packer's item stage in
       message order, that a last beat which is not a first carries the ID
       stored in the entry that it closes, that every entry written by a first
       beat since the last reset holds the ID that the mutant would hold, and
       that the output stream reads only such entries (21 of 21 assertions with
       their supporting invariants, by k-induction in seconds). Two controls
       fail: a packer that takes a new ID on every item, and the same
       properties with items in any order (the difference that the equivalence
       checker found). The same target then compares the output stream with a
       copy that carries the mutant, both fed by one packer, and proves that
       ``out_valid``, the credits and ``message_done`` are equal in every
       cycle, and that ``out_id`` and the payload are equal whenever
       ``out_valid`` is high (48 of 48 assertions by k-induction in about
       30 s). The copy takes the design's buffer words after each read, which
       the proof justifies by equal read and write addresses, reads only of
       addresses written since the reset, and no write to the address being
       read. A copy with the condition stuck at 0 fails ``out_id_equal``. The
       mutant is therefore proved equivalent on every beat with ``out_valid``
       high in functional mode, given the item order. The probed build checks that
       order in all twelve runs (``make check-probes``) and found no item out
       of order, and a copy of the RTL whose start items reach the packer as
       data items fails it. The sign-off mutant check still counts it as a
       survivor, because no test kills it.
   * - ``walker_pass``: ``scout_active && waiting`` stuck at 0 where the emit
       pass takes a candidate's pointer from the held first line
     - The term is unrolled once for each of the eight candidates, and the
       mutant list does not say which one was changed. In a copy of the RTL
       with the term stuck at 0 for one candidate at a time, candidate 0 hangs
       the fast-memory chain and candidates 1 to 3 hang the case with seven
       null candidates, in ``test=chase`` as it stood. No case had candidates
       4 to 7 in line 0, so the survivor is one of these. Caught by
       ``test=chase`` from commit ``7a4f185``. A chain of a type with eight
       MESSAGE fields, the first four pointing into line 1 and the last four
       into line 0, the first seven null, is read with a memory latency of 1
       cycle. Line 0 has then arrived before the scout scans the last four,
       which take their pointers from the held first line. The mutant never
       decides its candidate, so the emit pass stops, and for each of
       candidates 4 to 7 the run fails with ``0 commands waiting and 1
       messages outstanding after 20000 cycles; the oldest is late first-line
       candidates``.
   * - ``walker_pass``: bit 4 of the write enable of the emit pass's flat
       flags stuck at 1
     - The fifth candidate's flag then takes the value of every child type
       entry that is read, so the last one read decides it. Caught by
       ``test=chase`` from commit ``7a4f185``. A chain runs through the fifth
       of six MESSAGE fields, after four null ones. The sixth is null and
       names a flat type, whose entry is read after the fifth's. The mutant
       marks the fifth child flat, so the emit pass does not scan it and
       leaves out its child, while the length pass sized it. The run fails
       with ``expected 18 bytes, status 0, got 8 bytes, status 0`` on that
       message.
   * - ``walker_pass``: ``resident_other`` stuck at 0 in the emit pass
     - The early root's first block then enters B2 a cycle after the move
       instead of with it, so every move between flat messages costs a lane
       cycle, which the specification's Throughput section rules out. In the
       workload run it widened the sustained window from 1,226 to 1,237
       cycles, and the sustained figure fell from 0.9984 to 0.9895, below the
       bound of 0.99. The bench prints that figure without judging it, so the
       run passed. Caught by ``test=workload`` from commit ``7a4f185``. Eight
       back-to-back flat messages of 120 UINT32 fields, each encoded to a
       3-byte tag and a 5-byte value, are read with a memory latency of 1
       cycle. Each block of four fields then fills one output beat, and a move
       may cost at most one packer cycle, so a message's first beat must come
       at most one idle cycle after the last beat of the one before. The
       design left one idle cycle at each move, and the mutant two. The run
       failed with ``the move to message 2 cost 2 idle cycles at the port``.
       With the packer's held last beat (``29058a1``) the design leaves none
       and the mutant one, which the case still allowed, so the mutant
       survived the fourteenth whole sign-off run's mutant check. The case
       now allows no idle cycle (``ddf01be``), and the workload run also
       fails when a sustained window falls under 0.99 (``faf6098``). A copy
       of the RTL with the mutant reads 0.9895 on the type with 2-byte tags,
       leaves one idle cycle at each checked move and ends with BENCH FAIL.
       The fifteenth whole sign-off run's mutant check caught it.


The bench prints its throughput and chase figures and judges only the
sustained windows against their bound of 0.99. Sign-off's goals check judges
the others on the printed figures. A mutant that only moves another figure past
its bound therefore passes the bench, and the mutant check counts it as a
survivor unless a case checks that figure or the behaviour behind it, as the
whole-beat case above does for the move between messages.

Review of the string line release
---------------------------------

The release of a visit's lines around a long string changed the architecture,
so its specification text was reviewed before its RTL was written, in the same
way. The findings L1 to L6 come from that review. The quota of 44 lines was
also checked in the simulator, in the workload run on commit ``835461b`` with
the emit pass's quota changed in a copy: with 45 lines, so
that a string beside a one-line root keeps 44, the string figure stayed at
31.711 (775 cycles), and at 44 lines, 43 for the string, it fell to 30.991 (793
cycles).

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 16 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - L1
     - The release waited until every line of the chased child had arrived.
       The child is chased from the root's line 0, so its lines arrive about
       35 cycles after the root's, after the string's reads have started with
       16 lines. The string then had no data for about 25 cycles.
     - high
     - The root's lines are released right after the string's
       ``SLOT_FIELDS``, and each line of the child that arrives later is freed
       directly in the read buffer, through the emit pass's own release port.
     - ``test=workload`` (large-root strings, child pointer in the root's
       line 0)
     - RTL fixed
   * - L2
     - The large-root figure cannot reach 31.7 over whole bodies. The six
       messages take 782 beats (at most 31.43), the root, the child and the
       string need 76 lines against 64, and the string's last partial beat
       waits for the fields after it.
     - medium
     - The figure is taken from each string's first output beat to its last,
       both counted, and the testbench counts it so. Two further attempts on
       the walker, each with its figure and its cause in the large-root run
       record, reached 25.707 and 26.947 and were kept out of the release.
     - ``FIGURE string_bytes_per_cycle_large_root``, workload run: 16.718
       in the tenth whole sign-off run
     - open: the string's last beat waits for the fields after it
   * - L3
     - A pointer read back by the scout through a released visit's line map
       could load string data.
     - high
     - The scout reads no pointer back from a visit that waits to be read
       again, and its count of arrived lines starts from zero when it is read
       again, so a candidate stays open until its line is captured again. The
       candidate to read back is chosen a cycle ahead from that count, and the
       choice is dropped in the cycle in which a visit is read again.
     - ``test=corner_cases``: an 8-line chased child whose MESSAGE field
       follows 120 BOOL fields, with its pointer in line 7, is scanned while
       the child waits to be read again around the root's string. A second
       case loads a root's read-back into the read port in the cycle of the
       release, and the string's reads later take its line.
     - RTL fixed twice. With the first fix alone the case failed: the choice
       made a cycle ahead from the old count survived the cycle in which the
       child was read again, so the scout read line 7 through the old map,
       loaded string data and ended each of the three messages with a schema
       error. Commit ``24a40c8`` drops the choice in that cycle, and all
       twelve runs pass. Copies of the RTL without either guard fail the case.
       A read-back loaded at the release has no guard of its own. It is
       granted in the next cycle, because the release slot leaves the banks
       free for a cycle, and the extractor frees the line two cycles after
       that, so the second case passes. A copy of the RTL that holds such a
       read-back for 64 cycles fails it.
   * - L4
     - The text said that the length pass frees its parent's lines once its
       chase is placed, which would let the child's read overwrite lines that
       the walk still sizes.
     - high
     - The text now says what the RTL does: the length pass frees its
       parent's lines when its walk descends at the chosen field.
     - ``test=chase`` (length pass below 16-line parents)
     - specification fixed
   * - L5
     - A next root opened early would meet a release around a string of the
       current message.
     - high
     - The revision under review opened no root early, so the condition was
       stated for a later one: a root is opened early only once no string read
       of the current message is left to request and no visit waits to be
       read again. The merged design uses T7's rule instead: a next root is
       opened early only when the current root's type is known to have no
       STRING field, so no string of the current message starts while it is
       open (see the specification's Next root section).
     - workload run (string messages), ``test=random``, as for T7
     - passed, by T7's rule
   * - L6
     - The rule that the walk decodes only resident visits looked new and
       adds to the chase's wait with a fast memory.
     - medium
     - The rule is the built design's and is not changed here. The chase with
       a fast memory is F3's case.
     - ``FIGURE chase_cycles_fast_memory``
     - no change


Findings on the built block
---------------------------

The findings P1 to P3 were shown on the built design by a workload of flat
messages with 2-byte tags and by the ECO'd block's hold miss in the thirteenth
whole sign-off run. The run record of the packer move gives the figures before
and after each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 16 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - P1
     - Back-to-back flat messages of 408 BOOL fields with 2-byte tags end 40
       bytes into a beat, and each next message's first item waited a cycle
       for a full beat to leave, so the lanes lost a cycle at each of the 11
       moves (0.9895 against 0.99).
     - medium
     - The packer takes an end or next item beside a full beat and holds the
       ending message's last beat in the window's first 32 bytes
       (``29058a1``).
     - workload run, ``FIGURE sustained_field_rate_per_lane`` (the lower of
       the two flat types)
     - passed: 0.9984 (1,226 cycles) in the fourteenth whole sign-off run,
       0.9895 (1,237) before the fix
   * - P2
     - On the same type a body's last descriptor block completes a full beat
       and starts the last one, so the body's window held a cycle in which no
       field is encoded, and no design could reach 0.99 (0.981 at best).
     - medium
     - A body's window is one cycle shorter when its last descriptor block
       begins before its last beat, and the new type's bodies count among the
       flat bodies (``5a2b2ce``).
     - workload run, ``FIGURE field_rate_per_lane``
     - passed: 0.9910 in the fourteenth whole sign-off run
   * - P3
     - The ECO read the constraints once, before any parasitics, so its port
       budgets counted from another register than sign-off's. Its own timing
       gave +5.9 ps of hold at FF on ``m_axi_rdata[80]``, and sign-off measured
       -2.2 ps.
     - high
     - The ECO reads the constraints again after every extraction and
       placement estimate (``aaf3610``).
     - ECO'd block's sign-off slack check
     - passed: the ECO'd block meets hold at FF in the fourteenth whole
       sign-off run, where an LVT step was also needed for setup (see the
       run record)
