Strings beside a 16-line root: second and third attempts
========================================================

The large-root string figure (the six 4 KB strings of the workload run, each in
a 16-line root with a chased 16-line child) was 16.718 bytes a cycle in the
sixth and seventh whole sign-off runs, against the bound of 31.7. The first
attempt, the release of the root's and the child's lines around the string
and their reading again after it, had raised it from 9.555. A traced copy of
the testbench showed that the string's full beats leave at one a cycle and
that each string's last beat, which leaves only with the child's fields and
root field 4, waited about 118 cycles behind three memory latencies in series:
the root read again, then the child, then the root a third time on the return
from the child. On commit ``18f4841`` a copy of the testbench that printed the
cycles of each string's full beats gave 762 cycles for the six, 32.0 bytes a
cycle. The trace of the third string, in cycles from the string's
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
finding L8 of the design review on the branches. Main's design review lists
L1 to L6 only. Findings L7 to L11, the hazards of the second attempt, and L12
to L16, those of the third attempt, were kept in the design review on the
branches ``large-root`` and ``large-root-3``. This repository no longer holds
those branches. The second attempt's RTL is commit ``fbb9696`` in main's
history, and the third attempt's commits are gone, so this record is what
remains of its findings and figures.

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

What limited the second attempt
-------------------------------

The figure stays under the bound. The string holds the R channel up to its
last line, so the child's lines and the root's line 1 arrive after it, the
extractor takes the child's four fields (all in read-data bank 0) in four
cycles, and the byte packer needs three items after the string's last chunk
before the last beat is full. With every line in place the figure could reach
at most 24,576 / 786 = 31.27, under 31.7. Going further needs the packer to
take more than one item a cycle or the visits to be read again only in the
lines that the fields after the string need, each a change of the
architecture with its own review. Neither was tried in this revision.

Third attempt
-------------

The third attempt started from the RTL of ``fbb9696`` on the branch
``large-root-3`` (commit ``b6261be``, with main's newer testbench, no longer in
this repository), which gives
25.707 in the workload run. A traced copy of the testbench (not committed)
printed the AR and R transfers of the case, the walk's phases and blocks,
the slots taken by the extractor, the items taken by the packer and the output
beats. For the third string, counted from the string's last beat on the R
channel:

=================================================  ============  ============  ============
Event                                              ``b6261be``   ``0497871``   ``07288a0``
=================================================  ============  ============  ============
string's last read loaded for the AR channel       -43           -43           -39
child read again (``reread_load``)                 -42           -42           never
root read again                                    -26           -26           -38
string's last chunk, ``string_done``               1             1             1
descent into the child                             6             2             2
child's two blocks decoded                         12, 17        12, 17        6, 7
return to the root (``PHASE_REOPEN``)              21            21            11
root's first block decoded                         25            26            16
string's full beat 127 at the port                 16            16            16
string's last beat at the port                     48            49            39
=================================================  ============  ============  ============

The trace showed three things.

- The R channel carries the string at one beat a cycle from its first line
  to its last (a burst of four lines every four cycles, with 44 to 48 lines in
  flight). Any line read while the string streams therefore delays the
  string's later beats, and its last full beat, by one cycle. Reading the tail's
  eight or so lines again ahead of the string's last reads, as planned for this
  attempt, would cost about as many cycles as it saves.
- The chased child is read once before the string, right after the chase, and
  its 16 lines arrive one to three cycles after the release in the second to
  sixth strings, ahead of the string's first beat. They were all freed as they
  arrived and read again after the string.
- After the string, the descent waited 5 cycles for the descriptors to be
  fetched again, although the only field after the string in its block is
  the MESSAGE field, which reads no line. The child's blocks then waited for
  its lines 10 and 15, read again 11 and 16 cycles after the string's last
  beat, and the root's first block for the return.

The changes follow from this. The child's lines that its fields read are kept
from its first read, so the lines are in place without a cycle of the R
channel during the string, and the child is not read again.

Changes
~~~~~~~

===========  ===========================================================  =======  ======
commit       change                                                       figure   cells
===========  ===========================================================  =======  ======
``b6261be``  the RTL of ``fbb9696`` (second attempt)                       25.707   81,626
``a524e5c``  the head block's readiness in a visit read again is a         25.547   81,510
             register, off ``b1_advance``
``0497871``  no fetch again after a released string unless a field after   25.547   82,269
             the string in its block reads a line
``07288a0``  a chased child without MESSAGE fields and with at most four   26.947   82,315
             descriptors keeps the lines that they read through the
             release and is not read again
``f4a5b36``  the child's keep and trim decisions are registers             26.947   81,973
===========  ===========================================================  =======  ======

The figures are those of the workload run on each commit, built for the
simulator without optimization in a scratch folder, and also by ``make sim``
on ``07288a0`` and ``f4a5b36`` (see below). Every bench run passed on every
commit, and the other figures did not move: field rate 0.9903, sustained 0.9984, string
31.711, nested 0.0787, and the chase figures (pointer chase 4, null window 4,
fast memory 5, later line 4, length pass 25, deep walk 173). The cells are
synthesis's own count of each commit, which includes the 17 macros. For main's
release synthesis counted 80,348 in the tenth whole sign-off run, which
sign-off's size check records as 80,331 standard cells without the macros (and
80,166 without buffers and ties). The count moves
by several hundred cells with small changes, as synthesis warns when the clock
is out of reach: ``07288a0`` without the change of ``0497871`` gives 82,465
cells, more than with it.

Registering the readiness costs one cycle in each string, when the root's
first block enters the empty queue straight from the schema banks on the
return. The register holds the decision for the block that will be at the
head, so a block that waits behind the head costs nothing, and the line on
the R capture register counts as in, so a block waiting for a line goes on in
the cycle after its capture, as before. On ``a524e5c`` the paths into the
queue's clock-gate enables are back at main's (see below). The change of ``0497871`` moved the descent from 6 to 2 cycles after the
string's last beat but gained nothing alone, because the child's blocks still
waited for its lines. With the kept lines it is worth 3.3 cycles a string:
``07288a0`` without it gives 26.369.

In ``07288a0`` the scout also scans a chased child without MESSAGE fields when
it has at most four descriptors (one or two aligned blocks), and notes the
object lines that they read. If the string's release comes before the child's
first beat, the child is left out of the release, its beats of the needed
lines are kept as they arrive and the others are freed in the read buffer
directly, and the child is not read again. In the case, lines 0, 5, 10 and 15
are kept, which leaves the string its 44 lines, and the root alone is read
again after the string. ``f4a5b36`` registers the two decisions, so that the
release mask and ``drop_beat`` no longer depend on ``release_send`` through
them. A beat of the child that arrives while they settle is then kept with it
whether its fields read it or not, so a kept child holds at most seven lines
instead of five (finding L16 on ``large-root-3``); the runs have no such beat.

Figures of the final commits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sim`` on ``07288a0``, and again on ``f4a5b36``, passed all twelve bench
runs, with the figures of the scratch builds::

  FIGURE string_bytes_per_cycle_large_root 26.947
  FIGURE large_root_body_bytes_per_cycle 25.573
  FIGURE field_rate_per_lane 0.9903
  FIGURE sustained_field_rate_per_lane 0.9984
  FIGURE string_bytes_per_cycle 31.711
  FIGURE nested_field_rate_per_lane 0.0787
  FIGURE pointer_chase_cycles 4
  FIGURE chase_cycles_null_window 4
  FIGURE chase_cycles_fast_memory 5

Sign-off's bench, coverage and goals checks on ``07288a0``, at four threads or
fewer, passed the bench (16 of 16) and coverage (99.856% of lines, 99.009% of
branches, against 99.853% and 98.984% on ``d445456``)::

  PASS  bench        16 of 16 items passed, 357 s
  PASS  coverage     3 of 3 items passed, 362 s
  ERROR goals        6 of 8 items passed, 0 s
          fail bench_string_bytes_per_cycle_large_root: 26.947 (at least 31.7) [open: ...]

The same checks on ``f4a5b36`` gave the same verdicts, with 99.857% of lines
and 99.012% of branches::

  PASS  bench        16 of 16 items passed, 308 s
  PASS  coverage     3 of 3 items passed, 312 s
  ERROR goals        6 of 8 items passed, 0 s
          fail bench_string_bytes_per_cycle_large_root: 26.947 (at least 31.7) [open: ...]

The goals check also reported in both runs that no die area was measured,
since no layout was part of them, as in the second attempt's run of these
checks. The
branch coverage lists the wait in ``MODE_REFETCH`` for the walk's object to be
read again as never taken, as before (finding L13 on ``large-root-3``).

A traced copy of the bench on ``07288a0``, and again on ``f4a5b36`` with the
same counts, counted the new paths in every run.
In the workload run the scout scanned six small children, five kept their
lines through the release (20 beats kept, 60 freed as they arrived) and one,
in the first string, was released and read again. Six strings went on after
their last chunk without fetching descriptors again, and 16 blocks were
decoded on the registered readiness before their visit was resident.
``test=backpressure`` and ``test=corner_cases`` kept two children and one,
and each released one whose lines had started to arrive.

Clock-gate enable paths
~~~~~~~~~~~~~~~~~~~~~~~

Without a layout, the paths into the enables of the descriptor queue's three
clock gates were timed with OpenSTA on each synthesized netlist, at the slow
corner with the functional constraints, ideal clocks and no wires, before any
repair. The table gives the worst slack, in picoseconds, from every register
except the reset synchronizers, and from two groups of registers that feed
``b1_advance``:

===================  ======  =========================  ================================
netlist              worst   from the head block's      from ``head_ready``
                             descriptors                (``visit_in`` on ``b6261be``)
===================  ======  =========================  ================================
main's release       -291    -44                        none
``b6261be``          -398    -245                       -35
``a524e5c``          -276    -23                        +232
``0497871``          -176    +138                       +276
``07288a0``          -606    -85                        +109
``f4a5b36``          -518    -204                       +120
===================  ======  =========================  ================================

On ``b6261be`` the head block's descriptors reach the enables about 200 ps
later than on main, through the readiness term in ``b1_advance``. On
``a524e5c`` that term is a register with 232 ps to spare, and the descriptors'
paths are back at main's. On ``07288a0`` and ``f4a5b36`` every path into these
enables is 150 to 250 ps slower at its common end, where one inverter drives
226 pins (115 and 111 pins through an inverter and a buffer on ``f4a5b36``)
after ``b1_advance``. Synthesis leaves such fan-out to the layout's repair and
builds it differently from one netlist to the next, so these two slacks show
nothing about the routed paths. Whether the frozen layout and the ECO close
these paths on this RTL is not known until a layout is run.

What limits the figure
~~~~~~~~~~~~~~~~~~~~~~

The figure stays under the bound. Each string now takes 151 cycles from its
first beat to its last (129 would meet it), and the first string 161:

- In the first string the child's lines 0 and 1 arrive three cycles before the
  release, so the child takes the old path (released and read again). Keeping
  the needed lines that have already arrived needs a mask of their buffer
  lines, 64 more registers, which was not tried.
- From the string's last chunk the walk needs 15 cycles to reach the root's
  first block after the child: the descent, the child's two blocks, the close,
  ``PHASE_REOPEN``, the fetch of the root's descriptors (which shares the banks
  with the scout's scan of the root's remaining descriptors), and one cycle
  for the registered readiness.
- The child's fields and the root's fields all lie at byte 0 of their lines,
  in read-data bank 0, so the extractor takes each block of four in four
  cycles. The byte packer sends a full beat only once more than 32 bytes wait,
  so the last beat leaves with the root's second block, five items after the
  string's last chunk in this case (the child's tag and length, its two
  blocks, and the root's two blocks), not three as assumed in the second
  attempt's bound of 31.27.

Reaching 31.7 would need the extractor to read more than one line of a bank
in a cycle or the walk to prepare the fields after the string while the
string streams, each a change of the architecture.

Layout and ECO of the third attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make synth layout`` and then ``make eco-kit eco`` ran on ``93a54b9`` (the
RTL of ``f4a5b36``) at the pinned thread counts, in the branch's own build
folder, beside main's tenth whole sign-off run. Synthesis counted 81,973
cells (17,198.1 square microns) against 80,348 (17,079.4) for main in the
tenth whole sign-off run, both with the 17 macros and their area. The flow's
own timing, against main's layout of the same day::

  Timing: placement setup WNS 10.2 ps, TNS 0.0 ps
  Timing: clock tree setup WNS 17.1 ps, TNS 0.0 ps, hold WNS 5.0 ps
  Timing: extracted setup WNS 28.4 ps, TNS 0.0 ps, hold WNS 0.3 ps

==================================  ==============  ==================
figure                              main (tenth)    ``93a54b9``
==================================  ==============  ==================
placed utilization (own check)      59.8%           60.2%, **fails**
extracted setup, SS (flow)          +39.3 ps        +28.4 ps
extracted hold, FF (flow)           +7.2 ps         +0.3 ps
banned instances before the ECO     28,185          30,079
ECO setup, SS (its own timing)      +4.2 ps         **-26.9 ps**
endpoints short after the ECO       0               267
clock gates taken to LVT            2               6
==================================  ==============  ==================

The floorplan check failed on the placed design::

  FAIL utilization: 90258 cells of 13315.0 um2 and macros of 6249.9 um2 in a core of 32519.2 um2: 60.2% (target 56 within 4 points)

The ECO's rounds ended short::

  ECO: round_1        setup slow   -73.6 fast   154.5 TNS slow   -8592.5  hold slow   20.9 fast    3.5  failing 575
  ECO: round_2        setup slow   -26.9 fast   157.4 TNS slow   -2067.9  hold slow   14.4 fast    2.4  failing 265
  ECO: repaired       setup slow   -26.9 fast   157.4 TNS slow   -2104.7  hold slow   14.4 fast    2.4  failing 267

Both counts are of endpoints that miss setup, all at SS, since the fast corner
meets setup by 157.4 ps. Rounds 3 and 4 changed nothing from round 2, with 265
endpoints short. The ``repaired`` line times the written layout
once more, after the rows were filled again, on a new extraction, and counts
267, which the table above and the run table give.

The ECO's worst paths no longer end at the descriptor queue's clock gates, which
registering the readiness relieved, but at the emit pass's
``request_id`` register, from a stored value of the next root
(``g_value[6].stored``) through about 25 cells of walker control, with
the swapped single-drive AOI and OAI cells on them. The frozen layout met these paths by
only 28 ps. No sign-off run was made on this layout, and no ECO trial with
other settings.

What was not run
~~~~~~~~~~~~~~~~

The changes of this attempt were not given to a reviewer who had no part in
them, as the specification's own revisions were; their hazards stand as
findings L12 to L16 on the branch.

Three attempts
--------------

Three different changes of the walker have been tried against this bound,
each in the bench and the last two through a layout:

=======  ===================================================  ========  ==================================
attempt  change                                               figure    outcome
=======  ===================================================  ========  ==================================
1        release the visits' lines around a long string and   16.718    in main and release 1.0
         read them again after its last read
2        kept parent, child read again first, blocks walked   25.707    ECO 50 ps short, utilization
         as lines arrive, direct return (``fbb9696``)                   60.4%; branch ``large-root``
3        registered readiness, no fetch again after a         26.947    ECO 27 ps short, utilization
         string, a small chased child keeps its needed                  60.2%; branch ``large-root-3``
         lines (``f4a5b36``)
=======  ===================================================  ========  ==================================

The bound stays in the pending list with main's figure. Within the fixed
memories it cannot be met on this case: the root, the child and the string
need 76 lines of the 64, every field of the case lies in read-data bank 0,
so the extractor takes one a cycle, and the last string beat leaves only
with the fields after it. Meeting it needs a change of the architecture (the
extractor reading more than one line of a bank in a cycle, or the walk
preparing the fields after a string while the string streams), with its own
review and a floorplan that has room for it.
