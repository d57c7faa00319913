Packer move and the ECO's port budgets
======================================

Two faults were mended in one change, and the block was laid out, ECO'd and
signed off again on it.

Lost cycle at a move
--------------------

The workload run gained a second flat type (``0c55632``): 408 BOOL fields at
bytes 0 to 407, numbered 16 to 423 so that every tag takes two bytes. Each
message is 1,224 bytes, 38 full beats and a last beat of 8 bytes. Two messages
are sent and drained, and then 12 are offered back to back with the 32-cycle
memory. On the RTL of the thirteenth whole sign-off run the bodies' first beats
left 103 cycles apart, where the lanes need 102, and the case read::

  FIGURE sustained_field_rate_per_lane_two_byte_tags 0.9895

which is 4,896 / (4 x 1,237) cycles, one over the bound of 1,236. The last
item of each message left 40 bytes in the packer's window, and the next
message's first item, which carries the next bit, was taken only in a cycle in
which the window held at most 32 bytes. It waited a cycle while a full beat
left, and the lanes waited with it, at each of the 11 moves.

Commit ``29058a1`` takes an end or next item in the cycle in which a full beat
leaves, as long as at most 32 bytes of the ending message remain. Those bytes
stay in the window's first 32 bytes as the message's last beat, with its count,
ID, status and first flag held beside them, and leave as the next beat. A next
item's bytes go in at byte 32, so the two messages never share a beat. The
change adds 42 registers and a clock gate. The message ID proof needed its
invariants restated for the held beat (``0c77d4a``, 21 and 48 assertions), and
its controls still fail.

The per-body window of the field rate could not be met on the new type by any
design: its last descriptor block (bytes 1,212 to 1,223) completes the 38th
beat and starts the 39th, so the last beat must follow a full one, and a body
took 101 + 3 = 104 cycles by the old count. The window is now one cycle
shorter when the body's last descriptor block begins before its last beat
(``5a2b2ce``), and the 14 bodies of the new type count among the flat bodies.

================================================  ==============  ==============
Figure (workload run)                             Before the fix  After the fix
================================================  ==============  ==============
``sustained_field_rate_per_lane_two_byte_tags``   0.9895 (1,237)  0.9984 (1,226)
sustained rate of the first type                  0.9984 (1,226)  0.9992 (1,225)
``field_rate_per_lane``, new window and bodies    0.9910          0.9910
================================================  ==============  ==============

The figures after the fix are the sign-off bench check's in the fourteenth
whole sign-off run, and those before it the workload run on the thirteenth
run's RTL with the new testbench. The printed ``sustained_field_rate_per_lane``
is the lower of the two types, 0.9984 after the fix. The per-body windows did
not change with the fix, since the lost cycle fell between bodies. Two of the
first type's 12 bodies are 1,252 bytes, with a last block that begins inside
the 39th beat, so their windows are shortened too, and the first type alone
reads 0.9919 by the new window against 0.9903 by the old. On the thirteenth
run's RTL the probed build's check that a port window is not shorter than the
lane window held with no cycle to spare on the 11 back-to-back bodies of the
new type (103 against 103), and with one cycle after the fix.

Layout of the fixed netlist
---------------------------

Synthesis gave 80,845 cells (80,543 before the fix). The placed design kept
59.9% utilization, inside the floorplan target of 56% within 4 points, and the
layout took under 4 minutes on this machine::

  Timing: clock tree setup WNS 22.4 ps, TNS 0.0 ps, hold WNS 5.2 ps
  Timing: global route setup WNS 17.4 ps, TNS 0.0 ps, hold WNS 1.1 ps
  Timing: extracted setup WNS 38.3 ps, TNS 0.0 ps, hold WNS 6.5 ps

Sign-off's slack and electrical checks passed on it, with +43.3 ps of setup at
SS on a read-buffer path and +5.9 ps of hold at FF.

ECO port budgets
----------------

The port budgets count from the register whose clock arrives nearest the mean,
and that register is chosen when the constraints are read. The ECO read them
once, before any parasitics, so in the thirteenth run its own timing gave
+5.9 ps of hold at FF on ``m_axi_rdata[80]`` while sign-off measured -2.2 ps.
Commit ``aaf3610`` reads them again after every extraction and after the
placement estimate. The ECO's own figures on the frozen layout now equal the
flow's extracted ones (+38.3 ps setup, +6.5 ps hold).

The ECO's setup aim of 5 ps had been set for a 3.6 ps offset between sign-off
and the ECO's timing on the frozen layout. With the budgets read again that
offset is gone on port paths, but another remains. On the ECO'd layout below,
sign-off timed a read-buffer macro path into the field extractor at -0.8 ps
where the ECO's own timing gave +2.5 ps, mostly because sign-off's extraction
sees the capture clock's tree about 6 ps faster than the launch side's. The aim
therefore stays, with that measured reason.

=================================  ==============  ==============  ==================
ECO of the new database            ECO setup (SS)  ECO hold (FF)   Sign-off slack check
=================================  ==============  ==============  ==================
budgets read again (``aaf3610``)   -2.1 ps, 6      +3.2 ps         setup -0.8 ps, hold +0.9 ps
with the final pass of repair      -2.1 ps, 6      +3.2 ps         not run, same layout
with the router's high effort      -3.0 ps, 24     +1.2 ps         not run
RVT to LVT on paths under the aim  -2.1 ps, 2      +3.2 ps         setup +3.3 ps, hold +0.9 ps
=================================  ==============  ==============  ==================

Each round of repair ended with its further steps judged not worth their area,
and the four clock gates of the descriptor queue and B2 stage went to LVT as in
the ninth and tenth runs. The final pass of repair made no change, since the
ECO's list of moves leaves it out. The last step (``8389c43``) takes the RVT
cells on every path under the aim to their LVT twins, 61 cells, which keeps
their footprint, pins and wires. The two endpoints that stay short by the ECO's
own timing are the clock gate enables of the descriptor queue, which sign-off
times with slack. The frozen check passed 7 of 7 with the four gates listed
under ``except``.
