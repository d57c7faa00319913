Frozen design on the installed kit, and its ECO
===============================================

The frozen RTL was built again on the installed kit's cells under the Vt rule
alone. Synthesis maps flops to LVT and the setup repair may swap a flop to SLVT.
Every fractional drive (``*x1p*``, ``*xp*``, the HB delay cells among them) is
allowed in synthesis and in every repair. The bars that stay are RVT outside the
clock gate, the flops and latches without a scan twin, the scan flops and clock
gates that scan and the RTL place, and the physical cells. Each has its reason
beside it in the synthesis script and ``flow/setup.tcl``. All runs used the RTL
of ``835461b`` and ``LAYOUT_THREADS=4``.

Synthesis
---------

With the fractional drives allowed, synthesis mapped most AND-OR logic to the
smallest AOI and OAI cells (14,078 ``OAI22xp33`` where the earlier netlist had
``AO32x1`` and ``INVx1``). Its own estimate of the layout fell from met by 2 ps to
missed by 160 ps, and its worst path before repair ran through unbuffered
``INVxp33`` fan-out. The cell count stayed at 71,037. The estimate did not carry
over to the layout (below), so no bar was put back for it.

Run fractional_drives (commit ``ebdd10e``)
------------------------------------------

Placement repair closed at +12.5 ps (worst path ``u_length_pass.slow_candidate[1]``
to ``candidate_state[5]``), where the previous frozen design placed at -22.1 ps.
The router left 3 violations::

  violation type: Lef58EolKeepOut   srcs: net:_017447_ net:_020672_   on Layer M2
  violation type: Lef58SpacingEndOfLine   srcs: net:_017447_ net:_020672_   on Layer M2

Both nets end on the A1 pins of two abutting ``OAI31xp67_ASAP7_75t_SL`` cells
(``_073122_`` N, ``_073124_`` FN at 231.228, 51.3 um). That cell has signal pins on
both of its edges, 0.018 um in, so the two A1 pins faced each other 0.036 um apart.
The DEF of this run holds 11,119 abutments with a signal pin at the shared edge on
both sides (464 of ``INVxp33`` against ``INVxp33``, 375 of ``OAI22xp33`` against
``SDFHx1``), and only this one failed, so the other fractional drives, the HB cells
included, keep their place in the flow. The router reported no pin without access.
The fix was a free site beside each ``OAI31xp67`` (placement padding), rather than
a bar, since only 12 such cells were placed and the ECO needs the cell.

Run installed_kit (commit ``f3245e2``)
---------------------------------------

The same flow with the padding routed clean::

  Timing: placement setup WNS 12.5 ps, TNS 0.0 ps
  Timing: clock tree setup WNS 18.5 ps, TNS 0.0 ps, hold WNS 5.1 ps
  Timing: global route setup WNS 18.2 ps, TNS 0.0 ps, hold WNS 5.0 ps
  Route: 0 violations after detailed routing
  Timing: extracted setup WNS 25.2 ps, TNS 0.0 ps, hold WNS 6.4 ps

The worst routed path runs from ``u_length_pass.scan_remaining[9]`` to
``scout_state[0]``. Sign-off's ``slack`` and ``electrical`` groups passed on it
(``signoff run --only slack,electrical``), with a setup slack of +32.4 ps at SS and a
hold slack of +2.4 ps. The database holds 10,324 HB delay cells, all but 49 of them
from hold repair.

=============================  ===================  ===================
figure                         previous frozen      installed_kit
=============================  ===================  ===================
placement setup WNS, SS        -22.1 ps             +12.5 ps
sign-off setup slack, SS       +24.8 ps             +32.4 ps
sign-off hold slack            +4.5 ps              +2.4 ps
router violations              0                    0
cells (Vt check)               94,807               88,132
cell and macro area            20,584 um2           19,004 um2
SLVT share                     12.9%                16.6%
SLVT flops                     0                    513
smallest AOI and OAI cells     0                    24,054
=============================  ===================  ===================

The cells split as 15,737 LVT, 57,784 RVT and 14,611 SLVT. The RVT cells are the
repair's own Vt swaps on paths with slack. The previous column is the fifth whole
sign-off run (see the sign-off record).

ECO on installed_kit (commit ``a926b13``)
------------------------------------------

The update's ban covers 24,567 instances of the frozen database: 513 SLVT flops and
24,054 smallest-drive AOI and OAI cells, most of them ``OAI22xp33``. The ECO's old
swap took only a larger drive of the same family, so it had nothing for a family
that has no other drive (``OAI322xp33``, ``AOI33xp33`` and 18 more in each Vt). That
was read from the script, not run. ``eco/swap_table`` now finds each banned logic cell's replacement from the
Liberty functions, with a pin map: the nearest allowed drive of the same function
(24 banned cells over the three Vts), else the cell of the complement and an inverter
(42), else an inner cell into an ``AOI31xp67`` or ``OAI31xp67`` (18, such as ``OAI322`` as ``OA22x2`` into
``OAI31xp67``). A swapped cell is stepped up further only where that raises the
slack at its pins and its drivers' pins.

The swapped pins no longer match the routed wires, and extraction refused the
swapped layout (RCX-0577, 51,634 faults). The swaps are therefore timed on placement
estimates, and the ECO repairs, legalizes, reroutes and extracts in rounds until
setup and hold are met. A single round ended at -43.4 ps with 83 ends failing. With
rounds, but repair by sizing and buffering alone, it stopped at -1.4 ps after four
(an earlier variant, whose step rule looked at the cell's own pins only, met at
+2.4 ps in two, so these results move by a few ps between variants). With Vt swaps in
the repair it met in two::

  frozen         setup slow    25.2 fast   194.1 TNS slow       0.0  hold slow   21.3 fast    6.4  failing 0
  updated        setup slow    18.8 fast   189.9 TNS slow       0.0  hold slow   21.5 fast    6.8  failing 0
  swapped        setup slow   -65.8 fast   188.6 TNS slow   -1615.8  hold slow   30.4 fast    6.8  failing 106
  estimated      setup slow   -73.6 fast   173.3 TNS slow   -2969.9  hold slow   15.1 fast    6.0  failing 181
  round_1        setup slow    -8.8 fast   177.8 TNS slow     -18.5  hold slow   20.3 fast   -4.8  failing 3
  round_2        setup slow     2.6 fast   177.6 TNS slow       0.0  hold slow   29.1 fast    7.9  failing 0
  banned 24567 -> 0, swapped 24567, resized 36319, added 5773, removed 0, nets rerouted 66235, router violations 0, unrouted 0

Of the swaps, 513 were flops to their LVT twins, 19,774 cells went to a larger
drive, 2,198 to the complement and an inverter, and 2,082 were split in two, which
added 4,280 cells. The updated wire capacitance alone costs 6.4 ps. On the ECO'd
database sign-off's ``slack`` and ``electrical`` groups passed on the updated kit,
with a setup slack of +8.6 ps and a hold slack of +6.0 ps. The Vt check found no
banned instance and 11,986 SLVT cells of 93,905 (12.8%), and the equivalence check
proved the ECO'd netlist equal to the RTL.

On installed_kit the floorplan check and sign-off's early check on the placed DEF
passed, and the scan shift simulation passed on both the frozen and the ECO'd
netlists (16 chains of 171 to 1,265 flops).

Not run
-------

No whole sign-off ran on these databases, of either the frozen block or the ECO,
so the frozen check, DRC, LVS, antennas, IR drop and the others are open.
``make views`` and ``make eco-views`` were not run. The README, the specification's
measured figures and the design review still give the previous frozen design's.
