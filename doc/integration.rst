Integration notes
=================

Laburnum-SER is delivered as one hard block, ``laburnum_ser``, and the chip uses
eight instances of it, one per host queue group. Each instance is a 4:1 strip
that lies between the fabric on its north edge and the transport engine, which
abuts it, on its south edge. The ports and registers are specified in
:doc:`interface` and the block's own plan in :doc:`specification`.


Hand-off views
--------------

The block is handed off twice: as the frozen design, signed off on the kit as
installed, and as the ECO'd design, signed off on the updated kit. Each hand-off
holds the routed database and GDS, with the LEF, Liberty at the slow and fast
corners, the netlist, SPEF and SDC that the Makefile builds from them. The ECO
changes neither the outline nor the pins nor the macro placement, so the
neighbours' layouts built against the frozen views still fit.


Pin order
---------

The flow places every pin at the floorplan stage and writes the pin order next
to the layout database (``pin_order.txt``). Each line gives the edge, the index
along it, the port, the layer and the position in microns. This file is the pin
order that the neighbours build against. Take it from the frozen hand-off, and
do not derive it from the port list of the RTL, because the flow orders pins by
placement.

======  ====================================================  ======
Edge    Ports                                                 Layer
======  ====================================================  ======
north   command stream, AXI read address, then the R          M5
        channel centred over the read-data macros
south   output stream, ending at the east corner              M5
west    AHB-Lite, clocks, resets, ``scan_en``, ``test_mode``  M4
        and the scan chains
======  ====================================================  ======


Clocks and resets
-----------------

``core_clk`` (1.45 GHz) and ``fabric_clk`` (500 MHz) enter on the west edge and
are asynchronous to each other. The chip need not balance one against the
other. The block has no generated or divided clock. Every budget counts from the
mean arrival of the clock at the block's registers, so the chip's clock tree
must drive the ``core_clk`` pin early by the block's insertion delay, which the
hand-off Liberty gives, to line the block's registers up with those of the
neighbours.

``core_rst_n`` and ``fabric_rst_n`` are active low and can be asserted and
released at any time, because the block synchronizes both. Each must be held
for at least four ``fabric_clk`` cycles with both clocks running. The command
source, the AXI port of the fabric and the transport's input must be reset
with ``core_rst_n``, because the block drops its traffic on that reset and
expects them to drop theirs. The AHB-Lite manager must start its first transfer
no earlier than the sixth ``fabric_clk`` cycle after ``fabric_rst_n`` is
released.


Budgets
-------

The budget is the neighbour's share of the cycle, counted from the mean clock
arrival at the block's registers. An input must arrive within its budget after
the edge, and an output leaves the neighbour its budget before the next edge.
The block registers every port on ``core_clk``, except the AXI read attributes
that are constants (see :doc:`interface`).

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


Power
-----

VDD and VSS reach the block only on its M9 straps, 1.6 um wide and in pairs at
a 10.8 um pitch, which run north to south across the strip. The chip grid must
connect to every strap. The block keeps its static IR drop within 3% of the
supply with an ideal supply at these straps, so the chip's own drop above them
adds to it. The block routes signals on M1 to M7 and power on M8 and M9, so it
leaves no layer for chip routing over it.


Scan
----

The block has 16 scan chains, stitched by placement, with ``scan_in[k]`` and
``scan_out[k]`` for chain k. Chain 0 holds the ``fabric_clk`` flops and chains 1
to 15 the ``core_clk`` flops. The lengths are given in the placement run record.
To shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at up to
200 MHz. ``test_mode`` bypasses the reset synchronizers, so the tester then
drives the resets directly and must hold them released while it shifts. In
functional operation both pins must be held at 0.


What the neighbours must do
---------------------------

- The fabric drives the command stream and the AXI read data within 310 ps of
  the edge, takes the block's outputs with 276 ps, and follows the valid/ready
  rules of :doc:`interface`.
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
