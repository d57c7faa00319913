Strings beside a 16-line root: second attempt
=============================================

The large-root string figure (the six 4 KB strings of the workload run, each in
a 16-line root with a chased 16-line child) was 16.718 bytes a cycle in the
sixth and seventh whole sign-off runs, against the bound of 31.7. The first
attempt, the release of the root's and the child's lines around the string
and their reading again after it, had raised it from 9.555. A traced copy of
the testbench showed that the string's full beats leave at one a cycle and
that each string's last beat, which leaves only with the child's fields and
root field 4, waited about 118 cycles behind three memory latencies in series:
the root read again, then the child, then the root a third time on the return
from the child. The trace of the third string, in cycles from the string's
last beat on the R channel, before and after the changes below:

=============================================  ===============  ===============
Event                                          ``bbc56c5``      ``fbb9696``
=============================================  ===============  ===============
string's last read on the AR channel           -40              -40
string's full beat 127 at the port             16               16
lines read again on the R channel              3 to 48          1 to 32
descent into the child                         35               20
child's fields sent to the extractor           51               25
return to the root (``PHASE_REOPEN``)          58               28
root read a third time on the R channel        101 to 116       none
root's next fields sent to the extractor       119              33
string's last beat at the port                 142              56
=============================================  ===============  ===============

Changes
-------

Each step was run in the workload run of the bench on its own commit:

===========  =========================================================  =======
commit       change                                                     figure
===========  =========================================================  =======
``5e8c29b``  keep the parent's lines at the descent into a child that   21.260
             has no MESSAGE fields, so the return reads nothing again
``9e2e59c``  put the emit pass's reads of released visits ahead of      22.588
             the length pass on the AR channel
``37939c1``  read the chased child again first, and walk each block     25.078
             of a visit read again as soon as its lines are in
``fbb9696``  return to a kept parent straight from ``PHASE_CLOSE``      25.707
===========  =========================================================  =======

On ``fbb9696`` all twelve bench runs passed with the other figures unchanged
(field rate 0.9903, sustained 0.9984, string 31.711, chase 4, 4, 4 and 5),
and the nested rate rose from 0.0493 to 0.0787. Sign-off's bench, coverage
and goals checks on ``d445456`` passed the bench (16 of 16) and coverage (99.853%
of lines, 98.984% of branches), and the goals check was open on this figure.
A first version of the third step hung the workload run, because a beat of the
kept parent that arrived in the ``PHASE_REOPEN`` cycle was not counted; that is
finding L8 of the design review.

Layout
------

A layout of the merged revision (the RTL of ``fbb9696`` with the testbench
cases of ``da48251``) missed setup in the flow's own timing::

  Timing: global route setup WNS -19.8 ps, TNS -44.3 ps, hold WNS -0.1 ps
  Timing: routed setup WNS -3.9 ps, hold WNS 0.8 ps before hold repair
  Timing: extracted setup WNS -4.2 ps, TNS -4.2 ps, hold WNS 6.3 ps

The failing path was not in the new logic: an input port path into the
command port register (``cmd_data[67]``) through two ``HB1xp67`` cells, one
of them driving 12.8 fF with a 295 ps slew. The repair at global route had
left a near miss, and the routing stage repaired only hold. The routing stage
now repairs setup on the extracted wires before hold wherever setup misses
(``eb95456``); a layout that meets setup there is unchanged, so the seventh
run's layout is the same with it. With that step the same netlist closed::

  Timing: routed setup WNS 8.0 ps, hold WNS 6.3 ps before hold repair
  Timing: extracted setup WNS 8.0 ps, TNS 0.0 ps, hold WNS 6.3 ps

and sign-off's slack and electrical checks on that layout passed with +5.7 ps
of setup and +5.4 ps of hold. The revision was then merged (``65b6913``) and
taken through a whole ``make signoff`` (the eighth run in the sign-off
record). The block's run ended in SIGNOFF OPEN with 27 checks passed, open
on this figure alone (25.707). Two other targets then failed:

- The ECO on the updated kit stopped 50.2 ps short at SS (see the ECO record).
  Its worst paths end at the enables of the descriptor queue's clock gates,
  which follow ``b1_advance``, and the revision's new ``head_ready`` term
  lengthens ``b1_advance``. The frozen layout met these paths by 8 ps, and the
  swaps of single-drive AOI and OAI cells on them cost more than sizing and
  buffering could win back. Two further trial ECOs on that database, with
  swaps of like pins and a higher repair effort, and then also with a routed
  repair, reached -48.2 and -48.7 ps.
- The floorplan check measured a placed utilization of 60.4% against the
  target of 56% within 4 points: the revision added about 1,300 cells to the
  outline that was fixed at RTL freeze (59.8% before).

The revision was therefore taken out of main again (``519b746``), so that the
release keeps an ECO that closes and the floorplan target. The branch with its
commits stays in the repository (``fbb9696`` and its documentation commits).
Registering ``head_ready`` would shorten the clock-gate paths at the cost of a
cycle on each block of a visit read again; it was not tried for lack of time.

What limits the figure
----------------------

The figure stays under the bound. The string holds the R channel up to its
last line, so the child's lines and the root's line 1 arrive after it, the
extractor takes the child's four fields (all in read-data bank 0) in four
cycles, and the byte packer needs three items after the string's last chunk
before the last beat is full. With every line in place the figure could reach
at most 24,576 / 786 = 31.27, under 31.7. Going further needs the packer to
take more than one item a cycle or the visits to be read again only in the
lines that the fields after the string need, each a change of the
architecture with its own review. Neither was tried in this revision.
