Scout read-back after a visit is read again
===========================================

Design review row L3 had no run, because the workload run's large-root
strings have a chased child without MESSAGE fields. A case was added to the
corner-case run (``88b7a26``): three 16-line roots with strings of 4,096,
3,096 and 2,096 bytes, each chasing an 8-line child whose MESSAGE field
follows 120 BOOL fields and whose pointer lies in line 7. The scout places
that candidate about 90 cycles after the chase, while the child's lines have
been released for the root's string.

The case failed on the RTL of release 1.0::

  scoreboard: command 93 (candidate beside a released child ...): expected 4494 bytes, status 0, got 4101 bytes, status 2
  corner cases: 0 of 3 messages passed their check

A traced copy of the testbench (not committed) showed the cause in the first
message. The guard of row L3 held while the child waited to be read again:

=====  ==========================================================
Cycle  Event
=====  ==========================================================
89758  both visits' lines released for the string
89816  candidate placed (line 7), 8 of 8 lines counted, no read-back issued
89896  child read again, its count of arrived lines cleared
89897  read-back from buffer line 19 through the old line map
89928  string data loaded as the pointer, so the message ends with a schema error
=====  ==========================================================

The scout chooses the candidate to read back a cycle ahead (``slow_chosen``),
off the path to the read port. The choice made in the cycle in which the
child was read again still rested on the old count, and the flag that the
visit waits had cleared with the read, so nothing held the request back.

Fix
---

Commit ``24a40c8`` drops the choice in every cycle in which a visit is read
again. The candidate then waits until its line is captured again. All twelve
runs pass, and the figure and chase lines of the workload and chase runs are
the same as before the fix. Scratch copies of the RTL without either guard of
row L3 fail the case.

A read-back that is loaded into the read port in the cycle of the release has
no guard of its own. A second case (``410d680``) puts a 16-line root's MESSAGE
field behind 144 or 152 BOOL fields and a string of 3,000 to 3,679 bytes, with
its pointer in line 15, so that the scout reads it back. In 8 of its 16
messages the read-back is loaded in the cycle of the release, and a string read
takes its line later. A traced copy showed the same order in each of them:

======  ==========================================================
Cycle   Event
======  ==========================================================
R       read-back loaded, release sent
R + 1   read-back granted, since the release slot leaves the banks free
R + 2   pointer loaded into the candidate
R + 4   the extractor frees the line
R + 10  a string read takes the line
======  ==========================================================

The case passes on the fixed RTL. A scratch copy that holds such a read-back
for 64 cycles ends exactly those 8 messages with schema errors.

Layout of the fixed netlist
---------------------------

Synthesis gave 80,543 cells (80,348 in the tenth run), and the placed design
kept 59.6% utilization against the floorplan target of 56% within 4 points.
Timing moved more than the change: the flow's worst paths are not in the new
term. The first layout, with the flow's setup margins of 5 ps after the clock
tree and on the global routes, gave::

  Timing: clock tree setup WNS 7.9 ps, TNS 0.0 ps, hold WNS 5.7 ps
  Timing: global route setup WNS 12.8 ps, TNS 0.0 ps, hold WNS 0.5 ps
  Timing: extracted setup WNS 11.4 ps, TNS 0.0 ps, hold WNS 8.0 ps

Sign-off's slack and electrical checks passed on it, with +13.8 ps of setup at
SS and +7.2 ps of hold, under the plan's sign-off margin of about 20 ps. A trial
ECO on that database ended 10.1 ps short at SS on 111 endpoints. Its worst
paths spread over the walker: the emit pass's ``parent_entry`` through the
11-bit sum of the first descriptor and the count into ``decided_all`` (-10.1
ps), ``scout_visit`` into ``candidate_state`` (-6.7 ps), the read-back's
``slow_candidate`` into the candidate words (-5.4 ps), and the length pass's
``b2_field`` into ``read_banks`` (-5.4 ps).

The flow's repair was then given the plan's margin of 20 ps at both steps
(``1d86ba7``). The same netlist gave::

  Timing: clock tree setup WNS 13.6 ps, TNS 0.0 ps, hold WNS 5.4 ps
  Timing: global route setup WNS 6.7 ps, TNS 0.0 ps, hold WNS 1.5 ps
  Timing: extracted setup WNS 9.7 ps, TNS 0.0 ps, hold WNS 6.7 ps

The repair reached 13.6 ps after the clock tree, not 20, and the routed slack
stayed near the first layout's, but far fewer paths were left near the limit.
A trial ECO on that database ended 0.2 ps short on one endpoint::

  ECO: banned 27457 -> 0, swapped 27457, resized 28068, added 7096, removed 0, nets rerouted 68462, router violations 0, unrouted 0
  ECO: repaired       setup slow    -0.2 fast   170.3 TNS slow      -0.2  hold slow   20.6 fast    5.9  failing 1

The thirteenth whole sign-off run (``runs/signoff.rst``) rebuilds both
databases with the fix and the margin. Registering the sum of the first
descriptor and the count when the type entry is loaded would take the adder
off the worst path, and was not tried.
