First placement of the full netlist
===================================

This run took the first full synthesis of Laburnum-SER (70,546 cells, 17,465
registers) through floorplan, power grid, scan and placement at the real clock
of 689 ps. The flow was at commit 5890518. The figure that decides is the worst
setup slack at the slow corner with scan flops, clock gates, 5% OCV, 10% on the
macros and 20 ps of uncertainty in, with ideal clocks. It was -380 ps, against a
target of no worse than about -35 ps, so the clock tree and routing were not run
on this netlist.

Floorplan
---------

The core was sized from the netlist by the flow: 11,849 um2 of cells with scan
flops and 6,250 um2 of macros at 56% give a die of 371.5 by 92.9 um (core 367.2
by 88.6 um). The 17 macros form one row at mid-height with nine channels of
21.3 um. The floorplan check passed on the placed DEF (outline 4.00, utilization
56.9%, keep-outs, pin sides, layers, 16 chains of 171 to 1,152 flops, 17,449 of
17,465 flops scanned; the 16 reset synchronizer flops stay out).

Results
-------

=========================  =================  =====================================
figure                     value              note
=========================  =================  =====================================
setup WNS, slow            -380.0 ps          after placement repair, ideal clocks
setup TNS, slow            -95,386 ps         1,066 endpoints fail (4,566 before repair)
hold WNS                   -36.7 ps           ideal clocks, not judged here
global route overflow      119 tracks         118 gcell edges, 0.3% of the die over 100%
cells                      75,375             with port, tie, scan and repair cells
cell and macro area        18,643 um2         57% of the core
SLVT share                 7.2%               limit 32%
=========================  =================  =====================================

Failing paths by unit
---------------------

Endpoints under 0 ps after repair, by the units at the start and end of each
endpoint's worst path (from ``3_place_units.rpt``)::

  start unit -> end unit                                    endpoints  worst_ps
  u_schema_store.g_bank[1] -> u_schema_store                        5    -380.0
  u_walker.u_emit_pass -> u_walker.u_emit_pass                     48    -270.4
  u_schema_store.g_bank[1] -> u_walker.u_emit_pass                462    -265.9
  u_schema_store.g_bank[1] -> u_schema_store.g_bank[0]             10    -263.9
  u_schema_store.g_bank[1] -> u_walker.u_length_pass              127    -254.7
  u_walker.u_length_pass -> u_walker.u_length_pass                108    -243.1
  u_schema_store.g_bank[1] -> u_cmd_queue                           4    -240.1
  u_walker.u_length_pass -> u_walker.u_read_buffer                 20    -182.5
  u_walker.u_emit_pass -> u_walker.u_read_buffer                   21    -168.1
  u_field_extractor -> g_lane[3].u_encode_lane                      7    -137.6
  u_walker.u_emit_pass -> u_field_extractor                         2    -104.8
  u_schema_store.g_bank[0] -> u_walker.u_length_pass              144    -104.7
  u_field_extractor -> u_walker.u_read_buffer                      15     -73.0
  g_lane[0].u_encode_lane -> u_byte_packer                          2     -39.8

Causes and fixes
----------------

The schema banks' read data drives deep logic in the same cycle. The worst path
starts at ``u_schema_store.g_bank[1].u_bank.u_macro/rd_out[44]`` (240 ps of
clock to output at the slow corner, with the macro derate) and passes 29 cells
to ``u_schema_store.type_known``. The same bit reaches the emit pass's
``scout_state``, the other banks' ``addr_in``, the type table's address and
``u_cmd_queue.cmd_ready``. Placement cannot repair this. The descriptor must be
registered at the bank output, as the planned schema-read stage is, before any
decode of offset, kind or presence feeds a decision, an SRAM address or a
ready.

Inside both walker passes, paths of about 22 cells run from ``queue_head`` to the
``b2_field`` registers (-270 ps and -243 ps), and from ``candidate_count`` to the
read-data banks' ``raddr_in`` (-168 ps and -183 ps). Each needs a stage split,
or the selection precomputed one cycle ahead. The read address into the
read-data banks should come from a register.

The field extractor's ``head_pointer`` reaches the lanes' ``first_value_length``
through 16 cells (-138 ps), and the emit pass's slot register reaches the
extractor's ``issue_final`` (-105 ps). The lanes to the byte packer miss by
40 ps, which repair after the clock tree may close.

Later netlist
-------------

A later synthesis (70,538 cells, 17,465 registers) was placed with the same flow
at commit 731f8bd. It shows the same pattern, with the schema bank read data
first, so the fixes above stand.

=========================  ============  ============
figure                     first         later
=========================  ============  ============
setup WNS, slow            -380.0 ps     -305.2 ps
setup TNS, slow            -95,386 ps    -76,375 ps
failing endpoints          1,066         1,073
worst unit pair            g_bank[1] to  g_bank[1] to
                           schema_store  schema_store
=========================  ============  ============

Current netlist
---------------

The RTL then registered the schema reads and split the walker's long paths.
Its synthesis (70,761 cells, 18,593 registers) was placed at commit 8471410 with
the same floorplan settings. The core stays 367.2 by 88.6 um (56.4% from the
netlist), and the worst setup slack at placement came to -38.1 ps, about the
target. All 45 failing endpoints lie inside the walker or between a lane and
the packer::

  start unit -> end unit                                    endpoints  worst_ps
  u_walker.u_read_buffer -> u_walker.u_read_buffer                  4     -38.1
  u_walker.u_length_pass -> u_walker.u_length_pass                 23     -30.7
  u_walker.u_emit_pass -> u_walker.u_emit_pass                     17     -27.7
  g_lane[1].u_encode_lane -> u_byte_packer                          1      -5.4
  u_walker.u_emit_pass -> u_walker.u_length_pass                    2      -4.6

The worst path counts the read buffer's freed lines into ``line_room`` through
nine full adders in series (``freed_quarter[25]`` to ``line_room[13]``). A
carry-save sum or a split across two cycles would remove it. The clock tree and
routing closed this netlist (see the routing record).

=========================  ============  ============  ============
figure                     first         later         current
=========================  ============  ============  ============
setup WNS, slow            -380.0 ps     -305.2 ps     -38.1 ps
setup TNS, slow            -95,386 ps    -76,375 ps    -569 ps
failing endpoints          1,066         1,073         45
=========================  ============  ============  ============

Congestion and picture
----------------------

Global routing at placement left 119 tracks of overflow, all on edges with free
tracks. The tightest spot is (213, 77) um, in the north band over the length
cache and the first read-data bank, where the walker's logic meets the R data.
M6 carries 46% of its capacity and M4 36%. The picture (``3_place.png``) shows
an even spread with the west channel lightly used, since the AHB side is small.

Not checked
-----------

The clock tree, routing, hold and sign-off checks were not run on this netlist.
The early sign-off run was not run, since the sign-off configuration for the
level does not exist yet.

Frozen RTL
----------

The frozen RTL (``95b1c61``, with the root end check and the chase changes of
the walker) was placed in a clean clone at commit ``3bf5485`` and again at
``73c85d9``, with the same figure. It misses the -35 ps that placement was meant
to reach, by 18 ps, in the walker alone::

  start unit -> end unit                                       endpoints   worst_ps
  u_walker.u_length_pass -> u_walker.u_length_pass                   32      -53.4
  u_walker.u_emit_pass -> u_walker.u_emit_pass                       17      -40.7
  u_walker.u_read_buffer -> u_walker.u_length_pass                    3      -27.0
  u_walker.u_read_buffer -> u_walker.u_emit_pass                      5      -24.4
  u_walker.u_read_buffer -> u_walker.u_read_buffer                    2      -23.6
  u_schema_store.u_types -> u_walker                                  1      -11.4
  u_schema_store -> u_walker.u_emit_pass                              1       -4.4

=========================  ============
figure                     frozen RTL
=========================  ============
setup WNS, slow            -53.4 ps
setup TNS, slow            -1,124 ps
failing endpoints          61
=========================  ============

The clock tree stage repaired these paths (-0.5 ps after the tree, +14.6 ps on
the extracted routed layout, +14.5 ps at sign-off), so the routed design meets
setup. The margin is under the 20 ps that the plan keeps for the kit update,
and the placement figure stays open until the walker's line-quota and sizer
sums are split.

Split sizer sum and placement repair settings
---------------------------------------------

The frozen RTL's worst placed path ran from ``g_sizes.s5_size[0]`` to
``total[23]`` in the length pass, through eleven full adders of the 34-bit add
of a field's size into the open level's sum (-53.4 ps). The same carry reached
``restore_issued`` and ``phase`` through the size limit check (-40.8 ps).
Commit ``dae3a1d`` adds the sum in two 16-bit halves, the upper half with the
lower half's carry a cycle later, and reads the limit from the upper half's
carry. The walk reads the sum only when the sizer is idle, and that now covers
the sixth step, so the cycle costs nothing on the walk.

Placed alone, that netlist came to -59.3 ps, not better, with some 40 paths
between -44 and -59 ps in the scout and the walk (``candidate_state``,
``read_line``, ``s3_bad``, ``walk_visit`` into ``b2_field``). The placement
log showed why the figure did not move: the setup repair stopped early, having
judged the clock out of reach from its first steps, as if over a tenth of the
period would stay missed at the pace of those steps (``tools/README.rst``
names the message).

The repair was then given a higher price on period and told to close every
end within reach (``tools/repair_settings.tcl``, sourced by ``flow/place.tcl``
through ``REPAIR_SETTINGS_TCL``). Each setting was tried alone and together on
the same placed netlist from the same floorplan:

===============================  ==============  ==============  ============
placement repair                 setup WNS, SS   setup TNS       cell area
===============================  ==============  ==============  ============
defaults                         -59.3 ps        -2,342 ps       19,163 um2
close reachable ends             -58.5 ps        -1,989 ps       19,164 um2
price on period 10               -80.2 ps        -2,722 ps       19,205 um2
both                             +7.0 ps         0 ps            19,212 um2
both, frozen RTL                 -27.8 ps        -51 ps          19,116 um2
===============================  ==============  ==============  ============

The layout with both settings met after the clock tree except for one end,
the spare slot's clock gate in the emit pass, whose enable missed by 47.5 ps.
The gate sits at a clock tap, about 180 ps ahead of its registers, and its
enable took the push from the walk. The same commit opens that gate whenever
the spare is empty behind a held slot, which only captures data that
``spare_valid`` ignores.

With both RTL changes and the settings (commit ``e34f96e``), the layout from
synthesis to GDS gave:

=========================  ============  ============
figure                     frozen RTL    e34f96e
=========================  ============  ============
setup WNS, placement       -53.4 ps      -22.1 ps
setup TNS, placement       -1,124 ps     -32.8 ps
setup WNS, clock tree      -1.0 ps       +4.6 ps
setup WNS, global route    +1.2 ps       +16.1 ps
setup WNS, extracted       +10.9 ps      +20.1 ps
hold WNS, extracted        +6.0 ps       +4.3 ps
cell area at placement     19,102 um2    19,222 um2
=========================  ============  ============

The worst placed path is now the pointer chase's snoop of a captured beat into
``candidate_state`` (-22.1 ps, two endpoints), which is part of the 5-cycle
chase and is met after the clock tree. Placed timing is within the -35 ps that
placement was meant to reach. Placement results move by some 20 ps from one
netlist to the next with the same settings (+7.0 ps and -22.1 ps for two
netlists that differ only in the spare gate's enable), so the figure is one
draw, not a bound.
