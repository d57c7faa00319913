Integration notes
=================

Laburnum-SER is delivered as one hard block, ``laburnum_ser``, and the chip uses
eight instances of it, one per host queue group. Each instance is a 4:1 strip,
371.52 by 92.88 um, that lies between the fabric on its north edge and the
transport engine, which abuts it, on its south edge. The ports and registers are
specified in *Ports and registers* and the block's own plan in the *Specification*.

The figures in this guide that come from the hand-off views were read with
``make views-figures`` from the views that ``make views`` and ``make eco-views``
built from the databases of the fifteenth whole sign-off run (commit
``d7aef20``).


Hand-off views
--------------

The block is handed off twice: as the frozen design, signed off on the kit as
installed, and as the ECO'd design, signed off on the updated kit. Each hand-off
holds the routed database and the views below, which ``make views`` builds for
the frozen layout and ``make eco-views`` for the ECO'd one. ``make layout``
writes the frozen routed database as ``build/layout/6_final.odb`` (and
``final.def``), and ``make eco`` the ECO'd one as ``build/eco/final.odb`` (and
``final.def``). ``make views`` writes into ``build/views/`` and ``make
eco-views`` into ``build/eco/views/``.

=========================  ===================================================
File                       Contents
=========================  ===================================================
``laburnum_ser.gds``       merged layout; the SRAMs stand in it as their LEF
                           pins, because the kit has no layout for them
``laburnum_ser.lef``       abstract: outline, signal and supply pins, and one
                           obstruction over the whole outline on each layer
                           that the block uses (M1 to M9 and the Vt implants)
``laburnum_ser_SS.lib``    timing model at SS (0.63 V, 100 C), functional mode
``laburnum_ser_TT.lib``    timing model at TT, functional mode
``laburnum_ser_FF.lib``    timing model at FF, functional mode
``laburnum_ser.v``         routed netlist
``laburnum_ser.spef``      extracted parasitics (for the ECO'd design, from the
                           updated extraction rules)
``laburnum_ser.sdc``       the block's functional constraints, as the timer
                           read them
``pin_order.txt``          pin order, written from the database (see below)
=========================  ===================================================

Each timing model is written in a session of its own that reads only that
corner's cell views, beside the SRAMs' single typical view. Its constraints
leave out the driving cells of the ports, because the model would otherwise add
the driver's delay at the clock pin to every arc, and your timer would count it
twice. The models cover the functional mode only. They carry no arcs on the scan
ports, since ``scan_en`` and ``test_mode`` are held at 0 there, and no
shift-mode model is built. The SDC counts the port budgets from a register clock
pin inside the block (see below), so it applies to the block's own netlist and
not to the chip.

The ECO must leave the abstract and the pin order exactly as they were, so that
a chip floorplan built against the frozen views still fits.
``make check-views-equal`` compares the ECO'd ``laburnum_ser.lef`` and
``pin_order.txt`` with the frozen ones, line for line. It leaves out only the
comment lines at the head of the LEF, where the writer stamps its own name and
version. On the release databases both files are equal. The Liberty views,
netlist, SPEF and GDS do change (see `The kit update ECO`_).


Pin order
---------

Every pin is placed at the floorplan stage, and the abstract session of each
view set writes ``pin_order.txt`` from its own database. Each line gives the
edge, the index, the port, the layer and the pin's centre on the die edge in
microns. Pins are listed in the floorplan's groups, and each group counts from 0
along its edge, west to east on the long edges and south to north on the west
edge. For the frozen release database the file equals the floorplan's own,
line for line, and the committed copy ``doc/pin_order.txt`` below its first
line. Take the pin order from this file, not from the port list of the RTL.

======  ====================================  =====  =====  =======================
Edge    Group, in file order                  Pins   Layer  Span of centres (um)
======  ====================================  =====  =====  =======================
north   R channel, over the read-data SRAMs   262    M5     x 205.068 to 305.292
north   command stream and AR channel         201    M5     x 24.060 to 204.060
south   output stream, ending at the east     325    M5     x 244.380 to 368.796
west    AHB-Lite, clocks, resets and scan     136    M4     y 2.508 to 90.396
======  ====================================  =====  =====  =======================

Pins on M5 are 0.024 um wide and reach 0.240 um into the block. Pins on M4 are
0.024 um high and reach 0.240 um in. The R channel and output pins are 0.384 um
apart. On the west edge you find, from south to north, scan chains 15 to 8,
the AHB read data and address, ``core_rst_n``, ``core_clk`` (y 46.092),
``test_mode``, ``scan_en``, chain 0, ``fabric_rst_n``, ``fabric_clk``
(y 50.028), the AHB controls and write data, and scan chains 7 to 1.


Clocks and port timing
----------------------

``core_clk`` (1.45 GHz) and ``fabric_clk`` (500 MHz) enter on the west edge and
are asynchronous to each other. The chip need not balance one against the
other. The block has no generated or divided clock. Either clock may run below
its specified frequency, with ``core_clk`` at least half as fast as
``fabric_clk``. The wait-state counts of *Ports and registers* hold at the
specified clocks. ``fabric_clk`` can stop while no AHB-Lite transfer is in
progress. Commands and the output stream do not use it.

Every budget counts from the mean arrival of the clock at the block's
registers, so the chip's clock tree must drive the ``core_clk`` pin early by the
block's insertion delay, to line the block's registers up with those of the
neighbours. The Liberty views carry that delay as their clock tree paths:

==============  ======  ===============  ===============
Clock           Corner  Frozen (ps)      ECO'd (ps)
==============  ======  ===============  ===============
``core_clk``    SS      346.3 to 425.1   353.6 to 435.8
``core_clk``    TT      260.4 to 325.7   266.3 to 335.5
``core_clk``    FF      210.6 to 269.3   215.2 to 277.2
``fabric_clk``  SS      92.5 to 102.2    94.2 to 103.8
``fabric_clk``  TT      70.4 to 79.0     71.5 to 80.2
``fabric_clk``  FF      57.8 to 65.7     58.7 to 66.8
==============  ======  ===============  ===============

These are the minimum and maximum clock tree paths at a 20 ps transition at the
clock pin, with the 5% OCV derates of the constraints.

The budget is the neighbour's share of the cycle. An input must arrive within
its budget after the edge, and an output leaves the neighbour its budget before
the next edge. Every ``-min`` budget is 0. The block registers every port on
``core_clk``, except the AXI read attributes that are constants (see *Ports and
registers*).

===================  ==========  ============  ============
Interface            Clock       Inputs        Outputs
===================  ==========  ============  ============
command stream       core_clk    310 ps        276 ps
AXI4 read master     core_clk    310 ps        276 ps
output stream        core_clk    242 ps        242 ps
AHB-Lite             fabric_clk  1.0 ns        1.0 ns
scan, in ``shift``   chain's     1.0 ns        1.0 ns
===================  ==========  ============  ============

The block assumes that each input is driven by a ``BUFx2_ASAP7_75t_L`` and that
each output sees 3 fF, as with an abutting neighbour. A longer route at the chip
level must be buffered so that these hold.

The Liberty views give the same ports counted from the edge at the block's
clock pin. The table gives the worst pin of each group in the ECO'd views, at a
20 ps transition and at the lightest load that each table holds. An input may arrive
after the edge at the pin (a negative setup time) and must be held for about the
insertion delay after it, because the registers see the edge that much later.

==========================  =======  =========  ========  ===========  ===========
Ports                       Corner   Setup      Hold      Clock to     Clock to
                                                          output, max  output, min
==========================  =======  =========  ========  ===========  ===========
command stream inputs       SS       -140.9     310.1
\                           FF       -104.6     197.3
``cmd_ready``               SS                            572.1        530.5
\                           FF                            328.2        313.9
AXI R channel, ``arready``  SS       -174.2     314.3
\                           FF       -116.9     200.0
AXI AR channel, ``rready``  SS                            611.4        551.5
\                           FF                            352.0        324.1
output stream               SS       -37.5      281.0     639.3        561.2
\                           FF       -40.6      170.6     366.2        330.4
AHB-Lite                    SS       580.7      -67.9     346.2        272.2
\                           FF       285.1      -25.5     185.0        156.2
==========================  =======  =========  ========  ===========  ===========

All figures are in ps. The TT view lies between the two. The frozen views have
shorter clock to output on the output stream (597.4 ps at SS, 41.9 ps less) and
on the AR channel (580.4 ps at SS), and a shorter AHB-Lite setup (565.4 ps at
SS), because the ECO resized and rebuffered those paths under the added wire
capacitance. Their ``cmd_ready`` clock to output is 3.7 ps longer (575.8 ps at
SS).


Power
-----

VDD and VSS reach the block only on its M9 straps, which are the supply pins of
the abstract. They run north to south from y 2.151 to 90.729 um, 1.6 um wide, in
VSS and VDD pairs at a 10.8 um pitch (VSS from x 9.36 um, VDD from x 12.56 um):
34 VSS and 33 VDD straps. The chip grid must connect to every strap. The block
routes signals on M1 to M7 and power on M8 and M9, so it leaves no layer for
chip routing over it.

=========  ========  =======  ==============================================
Layer      Width     Pitch    Use
=========  ========  =======  ==============================================
M9         1.6 um    10.8 um  supply pins
M8         1.6 um    10.8 um  mesh
M7         0.544 um  10.8 um  straps
M6         0.288 um  5.4 um   straps
M5         0.12 um   5.4 um   straps down to the M1 and M2 rails
M5         0.216 um  2.7 um   each SRAM's own straps over its M4 rails
=========  ========  =======  ==============================================

The block's own static IR drop limit is 3% of the supply on each rail (21 mV at
the typical 0.7 V), with an ideal supply at the M9 straps and each SRAM counted
at its Liberty power plus 2.5 mW. The fifteenth whole sign-off run measured 2.61% on
the worse rail of the frozen block and 2.62% on the ECO'd block, an estimate (see below). The chip's own drop down to the straps
adds to the block's, so the chip grid must hold its static drop at the M9
straps within the chip's allowance less these 3%.


Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and can be asserted and
released at any time, because the block synchronizes both. Each must be held
for at least four ``fabric_clk`` cycles with both clocks running. The command
source, the AXI port of the fabric and the transport's input must be reset
with ``core_rst_n``, because the block drops its traffic on that reset and
expects them to drop theirs. The AHB-Lite manager must start its first transfer
no earlier than the sixth ``fabric_clk`` cycle after ``fabric_rst_n`` is
released. Each raw reset is bounded to one ``core_clk`` period from its pin to
the reset synchronizers.


Scan
----

The block has 16 scan chains, stitched by placement, with ``scan_in[k]`` and
``scan_out[k]`` for chain k. Chain 0 holds the ``fabric_clk`` flops and chains 1
to 15 the ``core_clk`` flops. In the database of the fifteenth whole sign-off
run the chains hold 20,833 flops, 171 in chain 0 and up to 1,378 in the others.
The order of the flops changes with every placement, so take it from the chain
report of the database that you receive
(``scan_chains.txt`` beside the layout). To shift, hold
``scan_en`` and ``test_mode`` at 1 and run both clocks at up to 200 MHz.
``test_mode`` bypasses the reset synchronizers, so the tester then drives the
resets directly and must hold them released while it shifts. In functional
operation both pins must be held at 0.


What the neighbours must do
---------------------------

- The fabric drives the command stream and the AXI read data within 310 ps of
  the edge, takes the block's outputs with 276 ps, and follows the valid/ready
  rules of *Ports and registers*.
- The memory returns reads in order within each ID and gives a response on
  every beat. It drops its outstanding reads when ``core_rst_n`` is asserted.
- The transport takes the output stream with 242 ps each way. It accepts beats
  with ``out_keep`` = 0 on ``out_last``, and it discards a message that a core
  reset cuts off before its ``out_last`` beat.
- The fabric's AHB decoder gives each instance its own 64 KB window, since the
  block decodes all 16 bits of ``ahb_haddr``.
- Software loads schemas while the block is idle, or it accepts that a schema
  write holds the AHB-Lite bus until every active command has sent its last
  beat. STATUS bit 2 shows whether a command is active.
- After a core reset, software writes every TYPE entry again before it sends a
  command for that type, because the reset clears the type valid flags.


The kit update ECO
------------------

The kit update arrived after the frozen database signed off. It bans the
smallest-drive AOI and OAI cells in every Vt and all SLVT flops, and it raises
wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7. The ECO swaps every
banned instance for an allowed cell of the same function, repairs the timing
that the swaps and the extra capacitance break by resizing and buffering, and
reroutes the nets that it touched. It leaves the outline, the pins, the pin
order and the macros as they were.

On the database of the fifteenth whole sign-off run, built on the installed
kit's cells alone, the ECO swapped all 28,065 banned instances, added 7,110
cells, took four clock gates of the emit pass to LVT and 61 cells on the paths
still under its setup aim from RVT to LVT, and ended 2.1 ps short of setup on
two clock gate enables in its own timing on the updated kit's extraction. Its
own sign-off run on the updated kit met setup by 3.3 ps at SS and hold by 0.9 ps
at FF. DRC, LVS, equivalence and the gate-level runs passed. The antenna check
had no rules to judge, DRC ran on sampled windows, and LVS traced the metal to
the cells' pins without extracting devices.

For you, the ECO'd abstract and pin order equal the frozen ones, so your
floorplan and your routes to the block stay as they are. The netlist, SPEF,
GDS and Liberty views change, so time the chip with the ECO'd views. Their
``core_clk`` insertion delay is 7 to 11 ps longer at SS, and their clock to
output up to 41.9 ps longer.


Figures that rest on the SRAM models
------------------------------------

The SRAMs have typical-only timing views, which every corner uses with a 10%
derate, and abstract layouts. No power is given for them beyond their Liberty
tables, so 2.5 mW is added for each one. The following are therefore
estimates:

- the static IR drop and the block's power
- the setup and hold slack of every path into or out of an SRAM, at SS and FF
- DRC and LVS over the SRAMs, which the GDS holds as their LEF pins only

The port timing and the insertion delays above do not pass through an SRAM,
because every port is registered on its own side of the block. They rest on
the SRAM views only through the load of the 17 SRAM clock pins on the clock
tree.
