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
