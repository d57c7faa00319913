Kit update ECO of the release database
======================================

The ECO of release 1.0 ran on the routed database of the tenth whole sign-off
run (commit ``128cad7``), as a step of its ``make signoff`` in the same clean
clone. ``eco/kit_update`` wrote the updated extraction rules (10% more
capacitance on M1 to M3 and 6% on M4 to M7, 7.3% on average over the signal and
clock wires) and the cell views without the 138 banned masters (112 AOI and OAI
cells in every Vt and 26 SLVT flops). ``eco/eco.tcl`` then ran on
``build/layout/6_final.odb``. The frozen database, built on the installed kit's
cells, held 28,185 banned instances (27,640 AOI and OAI cells, 545 SLVT flops).
The ECO's own figures, on the updated rules::

  ECO: frozen         setup slow    39.3 fast   199.9 TNS slow       0.0  hold slow   16.9 fast    7.2  failing 0
  ECO: updated        setup slow    32.4 fast   193.9 TNS slow       0.0  hold slow   17.5 fast    7.6  failing 0
  ECO: 28185 banned instances in the frozen database
  ECO: 1736 clock tree cells kept in place
  ECO: swapped 28185 banned instances (flop 545, size 20788, invert 6852, split 0), 6852 cells added
  ECO: swapped        setup slow   -45.5 fast   174.1 TNS slow   -2576.4  hold slow   20.6 fast    7.1  failing 184
  ECO: round_1        setup slow   -13.0 fast   156.0 TNS slow     -14.4  hold slow   19.0 fast    4.5  failing 3
  ECO: 2 clock gates taken to LVT: u_walker.u_emit_pass.g_queue\[2\].u_queue_gate.u_icg, u_walker.u_emit_pass.u_b2_gate.u_icg
  ECO: gates          setup slow    -1.4 fast   156.0 TNS slow      -1.4  hold slow   19.0 fast    4.5  failing 1
  ECO: round_2        setup slow     4.3 fast   158.2 TNS slow       0.0  hold slow   19.1 fast    4.6  failing 0
  ECO: banned 28185 -> 0, swapped 28185, resized 44891, added 8310, removed 0, nets rerouted 78324, router violations 0, unrouted 0
  ECO: repaired       setup slow     4.2 fast   158.1 TNS slow       0.0  hold slow   19.2 fast    4.0  failing 0

The added wire capacitance alone cost 6.9 ps at SS, and the swaps about 78 ps
before repair. 20,788 banned cells took the next drive of their family, 6,852
of families with no allowed drive became their complement with an inverter (the
six families without a same-input complement with a repeated input), and 545
SLVT flops became their LVT twins. After the first round of sizing, Vt swaps
and buffering, three endpoints still missed, two of them at the enables of
clock gates of the emit pass. The ECO takes a clock gate whose enable still
misses after the first round to its LVT twin (same footprint, pins, place and
sinks), because the gate's RVT setup time (66 ps) is the largest step on such a
path, and the second round then met setup. The ECO repairs until setup reaches
5 ps in its own timing, since sign-off's extraction read the frozen layout 3.6
ps slower than the ECO's, so rounds 3 and 4 also ran, and they changed nothing.

The ninth run had built the same frozen database. Its first ECO, with the
scripts of ``0ecee12``, ended 8.2 ps short at SS on the enable of one
descriptor queue clock gate and was stopped, which led to the clock-gate step
and a higher area rate in the repairs (``4e03dde``). The frozen table's
``except`` names the two clock gates that went to LVT, with its reason. Its
first form left out the B2 stage's gate, so the ninth run's ECO'd sign-off was
started again with both (``fcc95dc``) and finished by hand. The tenth run ran
the same ECO without a stop and printed the same lines to the last digit.

ECO'd block's sign-off
----------------------

``signoff run -j 8 --record signoff/laburnum_ser_eco.toml`` ran in the tenth
run on the ECO'd layout, with the updated rules at SS, TT and FF and the
updated cell views::

  PASS  frozen       7 of 7 items passed, 357 s
          note: clock_tree: frozen.except allows 2 changes
  PASS  slack        42 of 42 items passed, 440 s
  PASS  lvs          7 of 7 items passed, 544 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  drc          3 of 3 items passed, 2397 s
          note: the deck ran on 76 of the die's 380 windows; --seed draws others
  PASS  gatesim      24 of 24 items passed, 2409 s
  PASS  mutants      2 of 2 items passed, 2572 s
  OPEN  goals        7 of 8 items passed, 0 s
          fail bench_string_bytes_per_cycle_large_root: 16.718 (at least 31.7) [open: ...]
  SIGNOFF OPEN laburnum_ser-eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The goals check is open on the large-root string figure alone, the same bench
as the frozen block's, which the pending list names for both blocks. The frozen
check found no change in ports, pins, pin order, outline, logic or clock tree,
with the two clock gates listed under its ``except``. Every other check passed
on the updated kit, within these limits, which the report states:

- DRC: the kit's deck ran its 258 rules on 76 of the die's 380 windows, a
  sample that the command draws, and the 67,097 markers in 14 rules that stock
  blocks break too were not judged.
- LVS: the kit has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins (no short, no open in 112,722 nets), and no device was
  extracted.
- The SRAMs have no layout in the kit, so DRC and LVS took them as black boxes
  by their LEF pins.
- Equivalence with the synthesized netlist and the RTL match compared the
  functional mode only (``scan_en`` and ``test_mode`` at 0, the 16 scan
  outputs left out), and the RTL match rests on random simulation for 22 of
  its 64,934 compare points. The scan shift check below covers the scan path.
- The kit has no antenna rules, so the antenna check did not apply.

The frozen block's run in the same clone had the same DRC and LVS limits (76
of the 380 windows, 62,089 markers in 13 stock rules).

The ECO'd layout's own checks (``make eco-checks``) passed: no banned instance
and 16.2% SLVT cells (17,992 of 110,907), the floorplan check on the routed
layout, port register offsets of 19.1, 17.5 and 17.9 ps at SS, TT and FF
against the 30 ps window, and the scan shift through all 16 chains.

======================================  ===================  ===================
figure (tenth run)                      frozen, kit rules    ECO'd, updated kit
======================================  ===================  ===================
setup slack, func, SS / TT / FF         +35.7 / +147.1 /     +5.9 / +113.8 /
                                        +196.1 ps            +162.8 ps
hold slack, func, SS / TT / FF          +16.0 / +12.3 /      +17.3 / +13.4 /
                                        +5.8 ps              +5.9 ps
setup slack, shift, SS                  +3,150 ps            +3,198 ps
port register skew (sign-off)           18.9 ps              19.7 ps
wire capacitance, SS                    142.9 pF             160.9 pF
power at the workload                   180.0 mW             180.8 mW
IR drop, worse rail                     2.62%                2.62%
placed cells, cell area                 102,597,             110,907,
                                        14,370 um2           15,710 um2
SLVT share                              20.9%                16.2%
banned instances                        28,185               0
verdict                                 SIGNOFF OPEN         SIGNOFF OPEN
                                        (goals)              (goals)
======================================  ===================  ===================

Hand-off views
--------------

``make views eco-views check-views-equal`` ran at the end of the same
``make signoff``. The ECO'd abstract (7,518 lines) and pin order (924 pins)
equal the frozen ones line for line, the header comment of the abstract left
out::

  check_views_equal: PASS: the ECO'd abstract and pin order equal the frozen ones

The Liberty views, netlist, SPEF and GDS of the ECO'd block differ from the
frozen ones, because the ECO resized and rebuffered paths under the added wire
capacitance (see the integration notes, "The kit update ECO").

Not checked
-----------

The DRC deck did not run on 304 of the 380 windows in either block, no device
was extracted for LVS, no antenna rule was checked, and the SRAMs entered DRC
and LVS only as their LEF pins. Paths through the SRAMs, the power and the IR
drop rest on the SRAMs' typical-only views and are estimates. The mutant check
set 19 mutants aside by its rules without a proof. The four-state reset
simulation ran on the RTL, which the ECO does not change, and not on the ECO'd
netlist.

Earlier ECOs
------------

The records below are of the ECOs before release 1.0. Each was superseded by
the ECO above, and the scripts have changed since.

ECO on the fifth run's database (superseded)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This ECO ran before the frozen design was built on the installed kit's cells.
The kit update was applied to the routed database of the fifth whole sign-off
run (commit ``71e1145``), in the same clean clone, by ``make eco-kit eco``:
``eco/kit_update`` wrote the updated extraction rules and the cell views
without the 138 banned cells (the smallest-drive AOI and OAI cells in every Vt
and the SLVT flops), and ``eco/eco.tcl`` ran on ``build/layout/6_final.odb``.
The figures below were the ECO's own, from the updated rules::

  ECO: frozen         setup slow    20.1 fast   196.0 TNS slow       0.0  hold slow   11.5 fast    4.3  failing 0
  ECO: 0 banned instances in the frozen database
  ECO: swapped        setup slow    16.6 fast   190.9 TNS slow       0.0  hold slow   12.4 fast    6.2  failing 0
  ECO: hold met at both corners, no hold repair
  ECO: banned 0 -> 0, swapped 0, resized 0, added 0, removed 0, nets rerouted 0, router violations 0, unrouted 0
  ECO: repaired       setup slow    16.5 fast   190.9 TNS slow       0.0  hold slow   12.4 fast    6.2  failing 0

The frozen design held no banned cell, because synthesis and the flow's
repairs then barred the fractional-drive cells and the SLVT flops from the
start. The added wire capacitance cost 3.5 ps of setup at the slow corner and
left 16.6 ps, so nothing failed and the ECO changed nothing:
``build/eco/final.def`` equalled ``build/eco/frozen.def`` byte for byte.

``signoff run signoff/laburnum_ser_eco.toml --record`` ran on the ECO'd
layout with the updated rules at SS, TT and FF and the updated cell views::

  OPEN  frozen       0 of 1 items passed, 16 s
          error run: frozen.start is the final layout itself [open: tool: ...]
  PASS  corners      14 of 14 items passed, 1410 s
  PASS  slack        42 of 42 items passed, 1410 s
  PASS  mutants      2 of 2 items passed, 3502 s
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN laburnum_ser-eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

It took 58 minutes. Every other check passed on the updated kit, among them
DRC, LVS, equivalence with the synthesized netlist, the RTL match, the bench on
the netlist, crossings, power and IR drop. This record did not keep the run's
notes on DRC and LVS. The sign-off record of the fifth run notes that the DRC
deck ran on a sample of the die's windows, and on this kit the command's LVS
extracts no device and takes the SRAMs as black boxes, as the tenth run's
report states, so these passes had the same limits.

The frozen check compared the ECO'd layout with the database that the ECO
started from. As the two had the same file content, it stopped with
``frozen.start is the final layout itself`` and judged nothing, and it was
listed in the pending list with a tool reason. A check of the project's,
``make check-eco-unchanged``, stood in for it. It passed only when the two DEFs
were equal byte for byte, which held every item that the frozen table keeps
(ports, pins, pin order, outline, logic, clock tree), and it was seen to fail
on a resized cell, a missing file and an empty file::

  check_eco_unchanged: PASS: the ECO'd layout equals the frozen layout byte for byte, so its ports, pins, pin order, outline, logic and clock tree are unchanged

The check and its pending row were removed once the frozen design was built on
the installed kit's cells, because the ECO then changed the layout and
sign-off's frozen check could judge it.

The banned-cell check of the ECO'd netlist (``make check-vt-eco``) found no
banned instance, with 12.9% SLVT cells.

======================================  ===================  ===================
figure (fifth run)                      frozen, kit rules    ECO'd, updated kit
======================================  ===================  ===================
setup slack, func, SS / TT / FF         +24.8 / +147.9 /     +21.3 / +141.0 /
                                        +188.8 ps            +183.5 ps
hold slack, func, SS / TT / FF          +15.1 / +12.6 /      +16.2 / +12.1 /
                                        +4.5 ps              +5.7 ps
setup slack, shift, SS                  +3,255 ps            +3,250 ps
port register skew                      15.3 ps              14.9 ps
wire capacitance, SS                    115.4 pF             124.1 pF
power at the workload                   182.1 mW             182.4 mW
IR drop, worse rail                     2.61%                2.61%
banned instances                        0                    0
verdict                                 SIGNOFF PASS         SIGNOFF OPEN (frozen)
======================================  ===================  ===================

The left column was the fifth whole sign-off run of the frozen block, the right
one the ECO's run. The updated rules added 7.5% of wire capacitance over the
block and cost 3.5 ps of setup at the slow corner. The ECO'd database was the
frozen one, so its hand-off views would have equalled the frozen views.
``make eco-views`` was not run in that clone.

Trial with SLVT flops
~~~~~~~~~~~~~~~~~~~~~

To see what the update costs a design that uses SLVT flops, synthesis was run
once with them allowed (commit ``e34f96e``, the bar on ``DFF*_ASAP7_75t_SL``
taken out of a copy of the synthesis script). It took 89 SLVT flops on its
latest paths, and the layout closed at +13.7 ps, 6.4 ps worse than the same
RTL with LVT flops. The ECO then found 154 banned instances in the routed
database, against 89 SLVT flops in the synthesized netlist (where the other 65
came from was not traced), swapped them for their LVT twins, which cost 22.3 ps
at the slow corner, inside the 19 to 25 ps that R11 expects, and repaired
4.4 ps of it by resizing::

  ECO: frozen         setup slow    24.8 fast   177.3 TNS slow       0.0  hold slow   18.0 fast    6.7  failing 0
  ECO: swapped        setup slow     2.5 fast   171.1 TNS slow       0.0  hold slow   17.6 fast    6.8  failing 0
  ECO: banned 154 -> 0, swapped 154, resized 155, added 0, removed 0, nets rerouted 3, router violations 0, unrouted 0
  ECO: repaired       setup slow     6.9 fast   170.6 TNS slow       0.0  hold slow   17.6 fast    6.8  failing 0

That trial was not taken further. It left less margin after the update than
the fifth run's database (6.9 ps against 16.5 ps). No sign-off ran on it.

ECO on the sixth run's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sixth whole sign-off run (commit ``17ffa69``) built the frozen design on
the installed kit alone, so its database held cells that the update bans.
``eco/kit_update`` found the banned cells by query on the Liberty views: for
each AOI and OAI family and Vt, the cell of the smallest drive strength, and
every SLVT flop, 138 masters in all (112 AOI and OAI, 26 SLVT flops), of which
101 have a view in the kit's three cell LEFs. From this run on it also wrote the
withdrawn cells' abstracts apart, so that sign-off's frozen check could read the
start database. ``eco/eco.tcl`` then ran on ``build/layout/6_final.odb``::

  ECO: frozen         setup slow    11.8 fast   180.9 TNS slow       0.0  hold slow   22.5 fast    7.0  failing 0
  ECO: updated        setup slow    11.6 fast   171.3 TNS slow       0.0  hold slow   23.4 fast    7.1  failing 0
  ECO: 29386 banned instances in the frozen database
  ECO: swapped 29386 banned instances (flop 446, size 22088, invert 4186, split 2666), 6852 cells added
  ECO: swapped        setup slow   -68.4 fast   168.2 TNS slow   -5981.2  hold slow   29.8 fast    6.6  failing 454
  ECO: round_1        setup slow  -106.8 fast   163.9 TNS slow    -373.8  hold slow   21.1 fast    2.8  failing 11
  ECO: round_2        setup slow    -1.6 fast   162.9 TNS slow      -6.7  hold slow   22.6 fast    2.3  failing 8
  ECO: round_3        setup slow     0.5 fast   162.6 TNS slow       0.0  hold slow   22.5 fast    2.2  failing 0
  ECO: banned 29386 -> 0, swapped 29386, resized 44745, added 11355, removed 0, nets rerouted 96273, router violations 0, unrouted 0
  ECO: repaired       setup slow     0.4 fast   162.6 TNS slow       0.0  hold slow   22.6 fast    2.3  failing 0

The added wire capacitance alone cost 0.2 ps at SS. The swaps cost about 80
ps: 22,088 banned cells took the next drive of their family, 4,186 of families
with no allowed drive became the complementary cell with an inverter, 2,666
became two cells, and 446 SLVT flops became their LVT twins. Three repair
rounds of sizing, Vt swaps and buffering, each with its reroute, met setup by
0.4 ps and hold by 2.3 ps at FF on the ECO's own extraction, with no router
violation. The rounds rerouted 96,273 nets, nearly all of the design.

The ECO'd block's own sign-off run (``signoff run signoff/laburnum_ser_eco.toml``
with the updated rules and views) was stopped before it ended, to leave the
machine to the CI check of the final commit. The checks that had ended by
then::

  PASS  equiv        6 of 6 items passed, 418 s
  PASS  electrical   13 of 13 items passed, 514 s
  PASS  bench        16 of 16 items passed, 526 s
  PASS  slack        42 of 42 items passed, 528 s
  FAIL  frozen       4 of 6 items passed, 537 s
          fail clock_tree: 8 changes: clkbuf_1_0__f_clock_tap_214562 (was ... at 189.432 26.46 R0, is ... at 189.378 26.46 R0), ...
          fail logic: 5988 changes: g_lane[0].u_encode_lane.first_tag_length[0] (its logic differs from _091941__eco_inner.Y on), ...
  PASS  corners      14 of 14 items passed, 544 s
  PASS  lvs          7 of 7 items passed, 680 s

Placement, size, grid, design, structure, crossings and parasitics passed as
well. Setup and hold were met on the updated kit at every corner. The frozen
check kept ports, pins, pin order and outline. It failed on two items:

- ``clock_tree``: the ECO's legalization moved eight clock buffers by one
  placement site (0.054 um). The ECO locked the cells that it did not change,
  but not the clock buffers beside the cells that it resized. This stood in
  the pending list until trial 1 below mended it.
- ``logic``: 5,988 registers, whose fan-in holds the replacements of AOI and
  OAI cells of families with no allowed drive by two cells (the inner cell
  named ``*_eco_inner``). The frozen check's logic rule allows sizes, buffers,
  inverter pairs, cloned gates and swaps of like pins only. This stood in the
  pending list until trial 3 below mended it.

DRC, IR, the gate-level runs and the mutants did not run to their end.

Trials that mended the frozen check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four trial ECOs ran on the same database of the sixth run (``build/layout/6_final.odb``
of the clone of ``17ffa69``), each with the scripts of main at the time, into folders
outside the checkout, and sign-off's frozen check alone
(``signoff run ... --only frozen`` on a copy of ``signoff/laburnum_ser_eco.toml`` that
points at the trial's files) judged each of them.

The clock tree item failed because a clock buffer beside a resized cell was moved
by the legalization of that round. The buffers kept their masters, so the ECO's
lock of unchanged cells should have held them; the router's setup repair also
changes the clock tree a little where a miss is small, and the round's lock
compares masters only. The ECO now marks every cell that drives a clock net, and
every clock gate, as untouchable before the repairs and locks them in every
legalization (trial 1).

The logic item failed on the registers behind the 2,666 cells of six families
(AOI311, AOI321, OAI311, OAI321, OAI322 and OAI32) that had no allowed complement
of the same inputs, and were split into two cells. Trial 2 left those cells
unchanged, which left them banned, to see whether the complement with an
inverter passes the logic rule: it does. ``eco/swap_table`` now also looks for a
complement with more inputs in a group, the extra pins tied to the group's last
signal (AOI311 becomes AO331 with its three B pins on one net, and an inverter),
which covers all six families, so no cell is split (trial 3).

Trial 3 stopped 2.4 ps short at SS on the enable of a clock gate, which is now
untouchable, after four rounds. The router's repair reported that further steps
gained less than they cost in area. The ECO now lets its repairs pay
more area for slack (a higher price on period in the router's repair settings), since it changes
few cells (trial 4).

==============================  ==========  ==========  ==========  ==========
trial                           1           2           3           4
==============================  ==========  ==========  ==========  ==========
clock cells locked              yes         yes         yes         yes
replacement of the six          two cells   none        complement  complement
families                                    (banned)    repeated    repeated
setup slack at SS, ps           +0.1        +4.2        -2.4        +0.9
hold slack at FF, ps            +5.7        +1.1        +6.2        +6.8
repair rounds                   4           4           4           2
cells added                     7,562       4,783       7,663       7,832
nets rerouted                   76,619      68,605      76,261      76,947
router violations               0           0           0           0
frozen check                    logic       all six     all six     all six
                                fails       pass        pass        pass
==============================  ==========  ==========  ==========  ==========

Slack and hold are the ECO's own figures on the updated rules. Trial 2 is not a
usable ECO, since it leaves 2,666 banned instances.

ECO on the eighth run's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` of the eighth run (commit ``65b6913``) went on to the kit update
and the ECO on its routed database. ``eco/kit_update`` again found 138 banned
masters, and the frozen database held 29,516 banned instances::

  ECO: frozen         setup slow     8.0 fast   188.2 TNS slow       0.0  hold slow   19.4 fast    6.3  failing 0
  ECO: updated        setup slow     0.5 fast   185.5 TNS slow       0.0  hold slow   19.2 fast    6.3  failing 0
  ECO: 1886 clock tree cells kept in place
  ECO: swapped 29516 banned instances (flop 457, size 22203, invert 6856, split 0), 6856 cells added
  ECO: swapped        setup slow   -94.6 fast   158.0 TNS slow  -13481.2  hold slow   21.6 fast    6.3  failing 918
  ECO: round_1        setup slow   -50.1 fast   171.4 TNS slow    -359.9  hold slow   -0.9 fast   -8.3  failing 46
  ECO: round_2        setup slow   -50.2 fast   171.0 TNS slow    -363.0  hold slow   15.6 fast    4.0  failing 50
  ECO: repaired       setup slow   -50.2 fast   171.1 TNS slow    -363.7  hold slow   15.6 fast    4.0  failing 50

No cell was split, but setup failed by 50.2 ps at SS on 50 endpoints after four
rounds, the last two of which changed nothing. The frozen design had 8.0 ps in
the ECO's own timing, against 11.8 ps in the sixth run's, and the added wire
capacitance took 7.5 ps of it. The worst paths run from the string length
registers of the emit pass (``string_first``) to the enables of the descriptor
queue's clock gates, whose setup time is 67 ps (``ICGx1`` at RVT), through
fourteen cells, two of them complements with an inverter (``AO322x2`` and
``OA211x2``) that took the place of single-drive ``AOI322`` and ``OAI211``
cells. The launching register's clock arrives 207 ps after the clock gate's.
The repair stopped with further steps gaining less than they cost in
area, and the clock gates, as cells of the clock tree, are kept untouched. The
ECO's sign-off run was stopped, since its slack check could not pass.

