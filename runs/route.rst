Clock tree and routing of the first netlist
===========================================

The first full netlist was taken on through the clock tree, routing, fill and
the GDS merge, with its known setup misses, to prove the flow's later stages at
full size. The flow was at commit 731f8bd, which holds the clock and hold
changes below. Routing closed with no violation, and the setup miss stays the RTL's
(see the placement record).

Clock tree
----------

The trunk runs from the west pin to the middle of the strip (x = 190 um) and
splits in three levels of equal branches into eight taps, which take the sinks
by their place along the strip. The first build listed the tap nets alone, so
the 123 gated nets got no tree, and the timer saw this::

  Clock core_clk
   3669.2 source latency u_out_stream.g_prefetch[0].stored[150]$_DFF_P_/CLK ^
   -294.3 target latency u_out_stream.prefetch_head[1]$_DFFE_PP_/CLK ^

With the gated nets listed too, each net's tree was tight, but nets were not
balanced against each other (291 ps of setup skew). Building the leaves as one
tree below the fixed trunk and taps brought the register arrivals to 213 to
435 ps. A registered path behind a clock gate still lay 100 ps later than one
beside it under the same tap, and a tap with two sinks gave 207 ps. The flow
now pads the early branches with delay buffers, from the top of the tree down,
to the 95th percentile of the arrivals at the slow corner.

====================================  ===============  ===============
core_clk register arrival, slow       before padding   after padding
====================================  ===============  ===============
earliest to latest                    209.7 to 425.3   387.5 to 460.1
port registers over 30 ps from mean   78               1
delay buffers                         0                182
====================================  ===============  ===============

On the routed and extracted layout the registers lie between 364 and 452 ps,
with 1% and 99% at 368 and 413 ps. Every register on a port path but one lies
within 30 ps of the mean: ``u_walker.u_read_buffer.capture_data[22]`` is 36 ps
late. The SRAM clock pins hang on the nearest ungated leaf of the register tree.

Hold
----

Hold repair at the clock tree stage added 14,196 buffers at 6,977 endpoints,
twice the plan's 6,500. The scan shift paths are timed too, since the flow
leaves scan_en free. After the first detailed route the extracted fast corner
showed -5.8 ps at SRAM inputs, so the flow now repairs hold on the extracted
wires, destroys the wires of the 3,014 nets whose pins changed, and routes
again. The final hold slack is +0.9 ps.

Results
-------

=========================  ================  ================
figure                     placement         final
=========================  ================  ================
setup WNS, slow            -380.0 ps         -381.0 ps
setup TNS, slow            -95,386 ps        -124,126 ps
hold WNS                   -36.7 ps (ideal)  +0.9 ps
global route overflow      119 tracks        114 tracks
router violations          not routed        0
cell and macro area        18,643 um2        20,372 um2
=========================  ================  ================

The floorplan check passed on the final DEF, with signal wires on M7 and below.
The GDS merge read the cells of all three Vt libraries and left the four SRAM
masters as their LEF pins.

SRAM clocks, slew and the scan outputs
--------------------------------------

Sign-off's clocks, electrical, routing and slack checks on the routed later
netlist (70,538 cells) failed on the tree and two ports::

  fail slew/func/TT: 240.61 ps (at most 60), u_out_stream.prefetch_head[1]$_DFFE_PP_/CLK; 108 of 17465 pins over
  fail pulse_width/func/SS: -0.00342 ns (at least 0), u_out_stream.prefetch_head[1]$_DFFE_PP_/CLK
  fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[14], scan_out[15], scan_out[7], ...

Every slow pin sat on a leaf that also drove SRAM clock pins, up to 355 ps at
the slow corner. The flow now clocks each SRAM from its own BUFx12f beside its
pin edge, driven from the net above the nearest ungated leaf, so that the
buffer takes the place of the leaf driver's delay. The padding cells are
BUFx6f, each scan output gets a port buffer when its chain is stitched, and the
post-route hold repair also repairs slew before the reroute. The next partial
run left one repair buffer over its slew limit, which the last change cleared.

Current netlist
---------------

The netlist with registered schema reads (70,761 cells, 18,593 registers) ran
through the whole flow at commit 788c279, with CTS_ARGS empty, so that the tree
builder's own skew limits play no part. A run with a skew limit of 25 ps and no
useful skew had given +22.8 ps. Without them the registers' arrivals spread
less (361 to 396 ps against 369 to 414 ps), and the clock tree needed 167 delay
buffers. The routed layout met setup and hold, and sign-off's placement, grid,
electrical, routing, clocks and slack checks passed on it. The slack check
failed only on two rows of the pending list that no longer fail.

=========================  ================  ================  ================
figure                     flow, placement   flow, final       sign-off
=========================  ================  ================  ================
setup WNS, slow            -38.1 ps          +30.9 ps          +37.0 ps
setup TNS, slow            -569 ps           0                 0
hold WNS, fast             ideal             +5.2 ps           +3.2 ps
port register skew         ideal             within 30 ps      21.6 ps
clock skew, latency        ideal             361 to 396 ps     42 ps, 357 ps
clock pin slew             ideal             at most 50 ps     38.4 ps (TT)
global route overflow      41 tracks         34 tracks         not judged
router violations          not routed        0                 0
utilization                58%               63%               62.9%
=========================  ================  ================  ================

The trunk and its branches route on M6 over the macro row, with short jogs on
M7 (183 um of M6 from the west pin to the middle).

Not checked
-----------

The full sign-off was not run, so the drop, DRC, LVS, antenna and power checks
are still open on this layout. On the first netlist the project's port skew
script stopped before it measured anything, because unused inputs
(``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``) and the unused carry outputs
of some adder cells drive no load and so carry no parasitics.
