Whole sign-off of the frozen RTL
================================

The frozen RTL (commit ``95b1c61``, unchanged since) was synthesized and laid
out in a clean clone of the repository, with ``build/`` as a plain folder, and
``signoff run signoff/laburnum_ser.toml`` ran on the result in both modes
(``func`` and ``shift``) at SS, TT and FF. The level is flat, so its timing is
the flat timing of the block. The clone had no copy of the locked limits beside
it, so ``lock`` read N/A there; it passes in the project's own checkout.

First run
---------

The first run (layout of commit ``3bf5485``, 33 minutes on the whole machine)
passed 24 checks and failed four::

  FAIL  structure    fail constant_output: 23 constant outputs not listed under [[allow]] ...
  FAIL  crossings    fail unlisted/func: u_schema_store.commands_active (core_clk) to
                     u_schema_loader.u_active_sync.first (fabric_clk)
  FAIL  ir           fail drop/VDD: 9.3411 % (at most 3), 65.4 mV at u_out_stream.g_bank[3].u_buffer.u_macro
  ERROR record       (no runs/signoff.csv yet)

The constant outputs are the AXI attributes that the interface fixes
(``araddr[4:0]``, ``arlen[7:2]``, ``arsize``, ``arburst``, ``arcache``,
``arprot``) and the unread inputs are the AHB-Lite signals that the interface
ignores, ``ahb_htrans[0]`` and ``m_axi_rlast``. They are now listed under
``[[allow]]`` with that reason. The command-active flag was registered before
this run, so the crossing is a plain two-flop synchronizer of a level, which
is now listed. A run of the two checks alone then passed (7 of 7 and 9 of 9).

IR drop
-------

Every one of the worst points was an SRAM pin. The power check gives each
macro its Liberty internal power at the workload's activity plus the
specification's 2.5 mW, about 7.9 mW for each 64x64 and 128x64 register file,
so 158 of the 181 mW of the block flow through the 17 macros' M4 rails. With
M9 straps at a 43.2 um pitch the current reached the east output buffer along
13 to 21 um of M6 and M8. The standard cells themselves dropped at most 9.5 mV
(1.4%).

=======================  ==============  ==============  ============================
M7, M8, M9 strap pitch   VDD drop        VSS drop        run
=======================  ==============  ==============  ============================
21.6, 21.6, 43.2 um      9.34% (65 mV)   9.53% (67 mV)   first whole run, ``3bf5485``
10.8, 10.8, 21.6 um      3.31% (23 mV)   3.45% (24 mV)   ``--only power,ir`` trial
10.8, 10.8, 10.8 um      3.05% (21 mV)   3.17% (22 mV)   second whole run, ``73c85d9``
same, macro M5 0.216 um  2.11% (15 mV)   2.62% (18 mV)   ``--only power,ir,drc,routing``,
                                                         ``947faf8``
=======================  ==============  ==============  ============================

After the first change the worst point moved from the east output buffer to
the third read-data bank, in the middle of the row, where the macro's own
pin rails and the M5 straps over it carry its current. Over that macro the
current split about evenly between M4, M5, M6 and M7, so a denser upper mesh
alone gains little more. Widening the macro grid's M5 straps from 0.12 to
0.216 um (the next width that the layer allows) took a quarter of the drop off,
and the partial run on that layout passed power, ir, drc and routing::

  PASS  routing      5 of 5 items passed, 780 s
  PASS  power        4 of 4 items passed, 862 s
  PASS  ir           2 of 2 items passed, 1111 s
  PASS  drc          3 of 3 items passed, 1479 s

The flow's own extracted timing on that layout was +10.9 ps setup and +6.0 ps
hold.

Results of the first run
------------------------

======================================  ===================
figure                                  first run
======================================  ===================
setup slack, func, SS / TT / FF         +11.6 / +132.6 / +188.3 ps
hold slack, func, SS / TT / FF          +16.6 / +10.0 / +5.7 ps
setup slack, shift, SS                  +3,250 ps
clock latency, skew (SS)                402 ps, 42 ps
port register skew                      18.0 ps
clock pin slew (TT)                     33.4 ps
power at the workload                   181.2 mW (macros 157.8 mW)
IR drop                                 9.53% (VSS)
die                                     371.52 x 92.88 um
utilization                             63.8%
cells (synthesis / placed)              70,425 / 95,435
router violations, DRC, LVS             0, pass, pass
bench, gate simulation, coverage        pass, pass, 98.7% lines / 97.2% branches
mutants                                 29 of 30, 18 of 20 in control
equivalence, RTL match                  pass (20 of 59,930 points by random cycles)
======================================  ===================

Second run
----------

The second run (layout of commit ``73c85d9``, 37 minutes) passed 26 checks and
failed only ``ir``; ``record`` wrote ``runs/signoff.csv`` from it::

  FAIL  ir           fail drop/VDD: 3.0466 % (at most 3), 21.3 mV at u_walker.u_read_buffer.g_bank[2].u_bank.u_macro
                     fail drop/VSS: 3.1714 % (at most 3), 22.2 mV at u_walker.u_read_buffer.g_bank[2].u_bank.u_macro
  SIGNOFF FAIL laburnum_ser (not signed off): 26 passed; failed: ir

======================================  ===================  ===================
figure                                  first run            second run
======================================  ===================  ===================
setup slack, func, SS / TT / FF         +11.6 / +132.6 /     +14.5 / +123.6 /
                                        +188.3 ps            +186.0 ps
hold slack, func, SS / TT / FF          +16.6 / +10.0 /      +18.1 / +11.2 /
                                        +5.7 ps              +3.8 ps
setup slack, shift, SS                  +3,250 ps            +3,262 ps
clock latency, skew (SS)                402 ps, 42 ps        398 ps, 41 ps
port register skew                      18.0 ps              18.1 ps
clock pin slew (TT)                     33.4 ps              32.9 ps
power at the workload                   181.2 mW             182.4 mW
IR drop, VDD / VSS                      9.34 / 9.53%         3.05 / 3.17%
utilization                             63.8%                63.9%
placed cells                            95,435               95,773
coverage, lines / branches              98.7 / 97.2%         99.7 / 98.7%
======================================  ===================  ===================

The bench of the second run also printed the recorded figures of the review
of the built architecture (sustained field rate 0.6582, string rate beside a
16-line root 9.574, length-pass chase 33 cycles, and 12, 12 and 182 cycles
for the three chase cases).

Third run
---------

The third run, on the layout of commit ``947faf8`` (the macro straps widened),
took 32 minutes and passed every check that applies::

  PASS  ir           2 of 2 items passed, 1102 s
  SIGNOFF PASS laburnum_ser: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup slack is +17.0, +133.0 and +189.9 ps at SS, TT and FF, hold slack +19.4
and +5.5 ps at SS and FF, port register skew 20.4 ps, and the drop 2.62% on
the worse rail. ``runs/signoff.csv`` holds the figures that this run recorded.

Fourth run, beside the locked limits
------------------------------------

The fourth run (commit ``4148578``, the same RTL and layout as the third) ran
``make signoff`` in a clean clone placed beside the locked limits, so ``lock``
passed there too::

  SIGNOFF PASS laburnum_ser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the third run's to the last digit (setup +17.0 ps, hold
+5.5 ps, IR drop 2.62%). The ECO that followed found no banned cell and no
failing path on the new capacitance, and wrote the database back unchanged.
The ECO's sign-off run then failed ``structure`` and ``crossings``, because its
configuration lacked the fixed AXI outputs, the unread AHB inputs and the
command-active crossing that the block's configuration lists, and stopped its
``frozen`` check with ``frozen.start is the final layout itself``. Both
configurations now include one shared file, and the frozen check is pending
with a tool reason (see the ECO record). The run was stopped before its end,
once the next layout was ready.

Fifth run, split sizer sum and placement repair settings
--------------------------------------------------------

The fifth run (commit ``71e1145``) rebuilt the design with the sizer's sum in
two halves, the spare slot gate's new enable and the placement repair
settings (see the placement record), in a clean clone beside the locked
limits, with ``--record`` so that ``runs/signoff.csv`` holds its figures. The
block's own run took 50 minutes::

  PASS  slack        42 of 42 items passed, 746 s
  PASS  mutants      2 of 2 items passed, 3010 s
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS laburnum_ser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  ===================  ===================
figure                                  fourth run           fifth run
======================================  ===================  ===================
setup slack, func, SS / TT / FF         +17.0 / +133.0 /     +24.8 / +147.9 /
                                        +189.9 ps            +188.8 ps
hold slack, func, SS / TT / FF          +19.4 / +10.8 /      +15.1 / +12.6 /
                                        +5.5 ps              +4.5 ps
setup slack, shift, SS                  +3,252 ps            +3,255 ps
clock latency, skew (SS)                391 ps, 43.0 ps      369 ps, 43.5 ps
port register skew                      20.4 ps              15.3 ps
power at the workload                   182.4 mW             182.1 mW
IR drop, worse rail                     2.62%                2.61%
cells (synthesis / placed)              70,425 / 95,457      71,073 / 94,807
coverage, lines / branches              99.7 / 98.7%         99.7 / 98.7%
mutants, all / control                  29 of 30, 18 of 20   29 of 30, 18 of 20
======================================  ===================  ===================

The setup slack at SS now keeps the 20 ps that the plan sets aside for the kit
update. The three surviving mutants are listed in the design review table.
The sixth sizing step costs the length pass a cycle on each return, which the
recorded chase figures show: the length-pass chase went from 33 to 35 cycles,
the chase beside a 1-cycle memory from 12 to 14 and the deep walk from 182 to
184. String data beside a 16-line root moved from 9.574 to 9.555 bytes a cycle.
The bounded figures (field rate 1.0133, string rate 31.711, chase 3 cycles) are
unchanged.

Not checked
-----------

The kit's DRC deck was run by sign-off on its sample of windows. No
``[[fault]]`` is listed, so the faults check read N/A. The macros have typical
views only, so every path through them and the macro power are estimates.


Sixth run: the throughput and chase revision on the installed kit
-----------------------------------------------------------------

The sixth run (commit ``17ffa69``) rebuilt the design from a clean clone beside
the locked limits, with the early next root, the string line release, the
chase of eight candidates and the frozen design built on the installed kit's
cells alone, and ran ``make signoff SIGNOFF='signoff run -j 8 --record'``. An
earlier start of the same run on ``1ff3e70`` was stopped once its crossing
check had failed: the reset bypass had been merged into the logic that it
resets, and ``core_rst_n`` was traced into 1,480 clock gate enables and flops.
Synthesis now keeps the bypass terms as nets of their own, and the crossing
check passed in the sixth run. The block's run ended::

  FAIL  slack        41 of 42 items passed, 657 s
          fail setup/func/SS: -0.001204 ns (at least 0), cmd_data[123] to u_cmd_queue.port_data[123]$_DFF_P_/D; 2 of 42981 endpoints miss, by 0.001408 ns in all
  FAIL  gatesim      22 of 24 items passed, 1913 s
          fail synth/test=corner_cases: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: 52877.805 ns: corner cases: schema errors
          fail final/test=corner_cases: fails from seed1, seed2, seed3, ones: BENCH FAIL, ...
  PASS  mutants      2 of 2 items passed, 2268 s
  SIGNOFF FAIL laburnum_ser (not signed off): 25 passed; failed: gatesim, slack; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  ===================  ===================
figure                                  fifth run            sixth run
======================================  ===================  ===================
setup slack, func, SS / TT / FF         +24.8 / +147.9 /     -1.2 / +129.2 /
                                        +188.8 ps            +182.2 ps
hold slack, func, SS / TT / FF          +15.1 / +12.6 /      +20.5 / +13.3 /
                                        +4.5 ps              +4.4 ps
setup slack, shift, SS                  +3,255 ps            +3,152 ps
clock latency, skew (SS)                369 ps, 43.5 ps      377 ps, 37.4 ps
port register skew                      15.3 ps              18.8 ps
power at the workload                   182.1 mW             180.2 mW
IR drop, worse rail                     2.61%                2.62%
cells (synthesis / placed)              71,073 / 94,807      80,331 / 102,404
coverage, lines / branches              99.7 / 98.7%         99.85 / 98.84%
mutants, all / control                  29 of 30, 18 of 20   26 of 30, 16 of 20
field rate, sustained rate              1.0133 (old          0.9903, 0.9984
                                        window), 0.6582
large-root string, chase figures        9.555; 3, 12, 14     16.718; 4, 4, 5
                                                             (later line 4)
======================================  ===================  ===================

Two checks failed, neither of them listed.

The setup miss is on input port paths into the command port register, which
carry up to five hold buffers, about 290 ps of delay against an input budget of
310 ps. The repairs may use the HB delay cells: one ``HB1xp67`` drove 7.8 fF
with a 180 ps slew into the register, whose setup time then rose to 63 ps. The
flow's own extraction read the design at +11.8 ps. Two trials after the run
did not close it (see the layout record of the revision): keeping 20 ps of
setup in every hold repair gave -3.5 ps at sign-off, and also barring the HB
cells from every repair but the hold repair gave -5.8 ps in the flow, on the
same kind of path. There the hold buffers were put in at the clock tree stage,
and after routing the path had 53 ps more hold slack at FF than it needed,
because the port register's clock had moved against the reference register of
the port budgets. Neither trial was taken. The cause was that the flow picked
that reference register before any wires were in, 15 ps early against the one
that sign-off picks. The flow now reads the constraints again after each
estimate or extraction of the wires, and a clean layout of the same netlist
then passed sign-off's slack check with +35.7 ps at SS (slack and electrical
checks only, not a whole run).

The gate-level failure was a fault of the testbench. The corner-case run's
empty children, added to reach uncovered branches, were built behind 48
UINT32 fields at byte offsets 16 + k, and the loader refused the 36 of them
that were not 4-byte aligned, as the testbench expected. The type still
counted them, so the walker read those descriptor slots as the schema banks
held them at start-up, and a slot of random content placed a field outside
the object: a schema error, correctly. With zeroed banks the RTL bench passed;
with ``+verilator+rand+reset+2`` (seeds 1 to 3) it failed like the gate-level
runs. The case now builds one-byte BOOL fields as intended (``433e623``), and
the corner-case run passes in the RTL bench with seeds 1, 2 and 3 and with all
ones at start-up. The gate-level runs were not run again.

The goals check is open on the large-root string figure alone, which stands in
the pending list. The remaining chase waits stand there too, under keys of the
project's own. Four mutants of 30 and four of the 20 in the control logic
survived; they are listed in the design review.

Seventh run, stopped after the block's check
--------------------------------------------

The seventh run (commit ``d40aaaf``: the sixth run's RTL with the port-budget
refresh, the corrected corner-case run and the ECO's clock lock) was started
from a clean clone with ``make signoff SIGNOFF='signoff run -j 8 --record'``.
The block's run ended::

  PASS  slack        42 of 42 items passed, 440 s
  PASS  gatesim      24 of 24 items passed, 2241 s
  PASS  mutants      2 of 2 items passed, 2445 s
  OPEN  goals        7 of 8 items passed, 0 s
  SIGNOFF OPEN laburnum_ser (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack was +35.7, +147.1 and +196.1 ps at SS, TT and FF, hold slack +16.0,
+12.3 and +5.8 ps, the port registers within 18.9 ps, IR drop 2.62% and the
bench figures those of the sixth run. Both failures of the sixth run were gone:
the input ports met setup, and the corner-case run passed at gate level from
every start state. Only the large-root string figure (16.718) stayed open.

The run was stopped during the project's own checks (the Vt mix had passed,
the probed bench was building), before the ECO, once a layout of the large-root
revision (below) had passed sign-off's slack check, so that the whole run could
start again on that revision. Its figures were not recorded in
``runs/signoff.csv``.

Eighth run: the large-root revision, with the ECO
-------------------------------------------------

The eighth run (commit ``65b6913``: the seventh run's design with the kept
parent and the earlier reads again after a long string, the routed setup
repair and the new testbench cases) was made from a clean clone with
``make signoff SIGNOFF='signoff run -j 8 --record'``. The layout matched the
trial of the revision to the last digit (flow +8.0 ps setup, +6.3 ps hold).
The block's run ended::

  PASS  slack        42 of 42 items passed, 289 s
  PASS  gatesim      24 of 24 items passed, 1799 s
  PASS  mutants      2 of 2 items passed, 2267 s
  OPEN  goals        7 of 8 items passed, 0 s
          fail bench_string_bytes_per_cycle_large_root: 25.707 (at least 31.7) [open: ...]
  SIGNOFF OPEN laburnum_ser (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  ===================  ===================
figure                                  seventh run          eighth run
======================================  ===================  ===================
setup slack, func, SS / TT / FF         +35.7 / +147.1 /     +5.7 / +116.4 /
                                        +196.1 ps            +174.5 ps
hold slack, func, SS / TT / FF          +16.0 / +12.3 /      +19.3 / +12.6 /
                                        +5.8 ps              +5.4 ps
setup slack, shift, SS                  +3,150 ps            +3,209 ps
clock latency, skew (SS)                377 ps, 37.5 ps      394 ps, 51.7 ps
port register skew                      18.9 ps              19.1 ps
power at the workload                   180.3 mW             180.4 mW
IR drop, worse rail                     2.62%                2.62%
cells (synthesis / placed)              80,331 / 102,597     81,609 / 103,777
coverage, lines / branches              99.85 / 98.84%       99.85 / 98.98%
mutants, all / control                  26 of 30, 16 of 20   28 of 30, 16 of 20
large-root string, over bodies          16.718, 16.179       25.707, 24.454
nested rate                             0.0493               0.0787
======================================  ===================  ===================

Every other bench figure was unchanged: field rate 0.9903, sustained rate
0.9984, string 31.711, chase 4 (deep chain, trees, later line), null window 4,
1-cycle memory 5, length pass 25, deep walk 173. The setup slack at SS is thin:
the worst path is again an input port path into the command port register,
which the routed setup repair brought from -3.9 to +8.0 ps in the flow's
timing. The mutant check drew a new set for the changed RTL. Of the four
control-logic survivors, the out_stream ID mutant is the one already listed,
and three are new (line 982, 1250 and 774 of ``walker_pass.sv``); together with
the two survivors of the whole draw they are answered in the design review.

Ninth run: release 1.0 as first declared
----------------------------------------

The ninth run (commit ``427d84c``: the seventh run's RTL, with the ECO's
clock-tree lock and complements, the routed setup repair, the testbench cases
for the surviving mutants, and ``make -k own-checks``) was made from a clean
clone with ``make signoff SIGNOFF='signoff run -j 8 --record'``. The layout
equalled the seventh run's to the last digit (flow +39.3 ps setup, +7.2 ps
hold), because the routed setup repair only acts on a miss. The block's run
ended::

  PASS  slack        42 of 42 items passed
  PASS  gatesim      24 of 24 items passed, 2241 s
  PASS  mutants      2 of 2 items passed, 2449 s
  OPEN  goals        7 of 8 items passed, 0 s
  SIGNOFF OPEN laburnum_ser (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals the seventh run's but the mutant score: the new testbench
cases caught two more of the 30 mutants drawn from every module (28 of 30,
93.3%), and 16 of the 20 in the control logic (80%) as before, with three more
proved equivalent by the check. The large-root string figure (16.718) is the
only open item. A CI run from a clean clone of the same commit went beside the
block's run, which then took 53 minutes against the seventh run's 41.

The kit update, the ECO and the ECO'd block's run followed in the same clone,
brought to commit ``fcc95dc`` (the ECO's clock-gate step and the frozen table's
``except``; see the ECO record). Its ``make signoff`` was stopped once the
first ECO had missed setup, and the remaining steps were run by hand with the
recipe's commands: ``make eco``, ``signoff run -j 8 --record
signoff/laburnum_ser_eco.toml``, ``make check-vt-eco``, the floorplan, port
skew and scan checks on the ECO'd layout (the commands that ``make
eco-checks`` now holds), and ``make views eco-views check-views-equal``. The
ECO'd block's run ended::

  PASS  frozen       7 of 7 items passed, 360 s
  PASS  slack        42 of 42 items passed, 443 s
  PASS  gatesim      24 of 24 items passed, 2262 s
  PASS  mutants      2 of 2 items passed, 2354 s
  FAIL  goals        7 of 8 items passed, 0 s
          fail bench_string_bytes_per_cycle_large_root: 16.718 (at least 31.7)
  SIGNOFF FAIL laburnum_ser-eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The goal failed rather than stood open because the pending list named it for
``laburnum_ser`` alone, and the ECO'd block's name is ``laburnum_ser-eco``. Its
row has been added since; no run has read the verdict with it.

======================================  ===================  ===================
figure                                  frozen block         ECO'd block
======================================  ===================  ===================
setup slack, func, SS / TT / FF         +35.7 / +147.1 /     +5.9 / +113.8 /
                                        +196.1 ps            +162.8 ps
hold slack, func, SS / TT / FF          +16.0 / +12.3 /      +17.3 / +13.4 /
                                        +5.8 ps              +5.9 ps
setup slack, shift, SS                  +3,150 ps            +3,198 ps
port register skew (sign-off)           18.9 ps              19.7 ps
port register offset, own script        20.1 / 17.3 /        19.1 / 17.5 /
(SS / TT / FF)                          16.9 ps              17.9 ps
wire capacitance, SS                    142.9 pF             160.9 pF
power at the workload                   180.3 mW             180.8 mW
IR drop, worse rail                     2.62%                2.62%
placed cells                            102,597              110,907
SLVT share, banned instances            20.9%, 28,185        16.2%, 0
mutants, all / control                  28 of 30, 16 of 20   28 of 30, 19 of 20
scan shift, 16 chains                   pass                 pass
own floorplan check                     pass (59.8%)         pass (routed)
views: LEF and pin order                frozen               equal to frozen
======================================  ===================  ===================

The ECO'd run's bench held the cases for the three new survivors of the
block's draw, so the control-logic mutants caught rose to 19 of 20. The frozen
check reported no change in ports, pins, pin order, outline, logic or clock
tree, with the two clock gates that went to LVT listed under ``except``.

Tenth run: one make signoff from a clean clone
----------------------------------------------

The ninth run's recipe had been stopped after its first ECO and finished by
hand. The tenth run (commit ``128cad7``: the ninth run's RTL, constraints and
layout scripts, the ECO of ``4e03dde`` with its repair setting read from the
tools folder, and the testbench cases that came after the ninth block run) was
one ``make signoff SIGNOFF='signoff run -j 8 --record'`` in a clean clone
beside the locked limits, with nothing run by hand. It took 2 hours 40
minutes and ended with exit status 0: both configurations OPEN, every own
check passed, and the ECO'd LEF and pin order equal to the frozen ones. The
frozen block's run::

  PASS  slack        42 of 42 items passed, 1012 s
  PASS  bench        16 of 16 items passed, 1110 s
  PASS  gatesim      24 of 24 items passed, 2014 s
  PASS  drc          3 of 3 items passed, 2155 s
  PASS  mutants      2 of 2 items passed, 2354 s
  OPEN  goals        7 of 8 items passed, 0 s
  SIGNOFF OPEN laburnum_ser (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO ran as in the ninth run's second attempt and gave the same figures
(its own timing +4.2 ps setup at SS and +4.0 ps hold at FF, two clock gates to
LVT, 28,185 banned instances to none). The ECO'd block's run, now with its own
pending row::

  PASS  frozen       7 of 7 items passed, 357 s
  PASS  slack        42 of 42 items passed, 440 s
  PASS  gatesim      24 of 24 items passed, 2409 s
  PASS  mutants      2 of 2 items passed, 2572 s
  OPEN  goals        7 of 8 items passed, 0 s
          fail bench_string_bytes_per_cycle_large_root: 16.718 (at least 31.7) [open: ...]
  SIGNOFF OPEN laburnum_ser-eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every layout and timing figure equals the ninth run's. Two figures moved with
the testbench: the mutant checks of both blocks caught 28 of 30 mutants from
every module and 19 of 20 in the control logic (the frozen block's run had 16
of 20 in the ninth), and the workload's activity put power at 180.0 mW for
the frozen block (180.3 before) and 180.8 mW for the ECO'd one. The three
survivors are the clock gate's test enable, the early root's
``!chosen[walk_visit]`` term and the output stream's first-beat ID, each
discussed in the design review.

======================================  ===================  ===================
figure (tenth run)                      frozen block         ECO'd block
======================================  ===================  ===================
setup slack, func, SS / TT / FF         +35.7 / +147.1 /     +5.9 / +113.8 /
                                        +196.1 ps            +162.8 ps
hold slack, func, SS / TT / FF          +16.0 / +12.3 /      +17.3 / +13.4 /
                                        +5.8 ps              +5.9 ps
setup slack, shift, SS                  +3,150 ps            +3,198 ps
port register skew (sign-off)           18.9 ps              19.7 ps
clock latency, skew (SS)                377 ps, 37 ps        386 ps, 38 ps
power at the workload                   180.0 mW             180.8 mW
IR drop, worse rail                     2.62%                2.62%
placed cells, cell area                 102,597,             110,907,
                                        14,370 um2           15,710 um2
mutants, all / control                  28 of 30, 19 of 20   28 of 30, 19 of 20
coverage, lines / branches              99.85%, 98.84%       99.85%, 98.84%
own checks                              all pass             all pass
======================================  ===================  ===================

After the run, ``signoff run -j 8 --release`` ran on each configuration in the
same clone. Both ended in SIGNOFF FAIL, because the release bars admit no
open item, on the large-root goal alone, and each record check found the 26
figures of ``runs/signoff.csv`` again (its 28 items are those figures, and that
no figure is missing from the file or unmeasured)::

  FAIL  goals        7 of 8 items passed, 0 s
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF FAIL laburnum_ser (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

  FAIL  goals        7 of 8 items passed, 0 s
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF FAIL laburnum_ser-eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

What these checks did not cover in the tenth run, from the notes of both
blocks' reports:

- DRC ran the kit's deck on 76 of the die's 380 windows, drawn by seed.
  62,089 markers in 13 rules on the frozen block, and 67,097 in 14 on the ECO'd
  block, lie in rules that the kit's own stock blocks break too, and are not
  judged.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins (0 shorts, and 0 of 104,412 nets open on the frozen block and 0
  of 112,722 on the ECO'd one) and extracted no device.
- The four SRAM macros have no layout and were taken as their LEF pins in DRC
  and LVS.
- The kit has no antenna rules, so the antenna check had nothing to judge.
- The crossing check judges structure only, and did not search the shift mode.
  The core reset's other crossings were listed with a reason and not verified.
- Equivalence of the netlists with each other and with the RTL was compared
  with ``scan_en`` and ``test_mode`` at 0, and without the 16 scan outputs. In
  the comparison with the RTL, 25 of 64,934 compare points on the frozen block
  and 22 on the ECO'd one (in the read buffer's ``freed_quarter``) rest on 64
  random runs of 20,000 cycles and not on a proof.

Eleventh run: the release rebuilt on a replaced machine
-------------------------------------------------------

The machine that had built the tenth run was replaced, and its build folders
with it. The eleventh run was the same ``make signoff SIGNOFF='signoff run -j 8
--record'`` in a clean clone of ``b59e3d6`` beside the locked limits. That
commit holds the RTL, constraints, flow, ECO and testbench of the release, with
later records, documents and the first property proof. The frozen block's run::

  PASS  slack        42 of 42 items passed, 1005 s
  PASS  bench        16 of 16 items passed, 1568 s
  PASS  gatesim      24 of 24 items passed, 2916 s
  PASS  drc          3 of 3 items passed, 3223 s
  PASS  mutants      2 of 2 items passed, 3438 s
  OPEN  goals        7 of 8 items passed, 0 s
  SIGNOFF OPEN laburnum_ser (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed, among them the probed bench's twelve runs, the port
register skew at SS, TT and FF, the scan shift and the four-state run. The ECO
gave its round figures of the tenth run again::

  ECO: banned 28185 -> 0, swapped 28185, resized 44891, added 8310, removed 0, nets rerouted 78324, router violations 0, unrouted 0
  ECO: repaired       setup slow     4.2 fast   158.1 TNS slow       0.0  hold slow   19.2 fast    4.0  failing 0

The ECO'd block's run::

  PASS  frozen       7 of 7 items passed, 528 s
  PASS  slack        42 of 42 items passed, 1074 s
  PASS  gatesim      24 of 24 items passed, 3307 s
  PASS  mutants      2 of 2 items passed, 3625 s
  OPEN  goals        7 of 8 items passed, 0 s
          fail bench_string_bytes_per_cycle_large_root: 16.718 (at least 31.7) [open: ...]
  SIGNOFF OPEN laburnum_ser-eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Setup slack at SS was +35.7 ps on the frozen block and +5.9 ps on the ECO'd
block, hold at FF +5.8 and +5.9 ps, and power at the workload 180.0 and
180.8 mW, as in the tenth run.

The run took 3 hours 44 minutes and make reported no error: both
configurations OPEN on the large-root goal alone, every own check of both
blocks passed (on the ECO'd block 0 banned instances among 110,907 cells), and
the ECO'd LEF and pin order equal the frozen ones. It ran an hour longer than
the tenth run. The checks that build the bench took longer on this machine
(the frozen block's bench check 1,568 s against 1,110 s), and a CI check ran
beside its last half hour.

Its ``--record`` rewrote ``runs/signoff.csv`` byte for byte as committed, so
the 26 recorded figures of both blocks are those of the tenth run. The mutant
checks drew the same mutants and left the same three survivors (28 of 30 and
19 of 20 in both blocks), and coverage stayed at 99.85% of lines and 98.84% of
branches. What the checks did not cover is the list of the tenth run.

Twelfth run: the release rebuilt on a faster replaced machine
-------------------------------------------------------------

The machine was replaced again, and its build folders with it. The twelfth run
was the same ``make signoff SIGNOFF='signoff run -j 8 --record'`` in a clean
clone of ``7a733d2`` beside the locked limits. That commit holds the RTL,
constraints, flow, ECO and testbench of the release, with the three property
proofs, the reordered CI and later documents. The frozen block's run::

  PASS  slack        42 of 42 items passed, 281 s
  PASS  bench        16 of 16 items passed, 515 s
  PASS  drc          3 of 3 items passed, 1412 s
  PASS  gatesim      24 of 24 items passed, 1521 s
  PASS  mutants      2 of 2 items passed, 1609 s
  OPEN  goals        7 of 8 items passed, 0 s
  SIGNOFF OPEN laburnum_ser (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO gave the round figures of the tenth and eleventh runs again::

  ECO: banned 28185 -> 0, swapped 28185, resized 44891, added 8310, removed 0, nets rerouted 78324, router violations 0, unrouted 0
  ECO: repaired       setup slow     4.2 fast   158.1 TNS slow       0.0  hold slow   19.2 fast    4.0  failing 0

The ECO'd block's run::

  PASS  slack        42 of 42 items passed, 270 s
  PASS  frozen       7 of 7 items passed, 310 s
  PASS  gatesim      24 of 24 items passed, 1592 s
  PASS  mutants      2 of 2 items passed, 1750 s
  OPEN  goals        7 of 8 items passed, 0 s
  SIGNOFF OPEN laburnum_ser-eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every own check of both blocks passed, with every case of those checks
failing or passing as expected, and the ECO'd abstract and pin order equal
the frozen ones. Setup slack at SS was +35.7 ps on the frozen block and
+5.9 ps on the ECO'd block, hold at FF +5.8 and +5.9 ps, and power at the
workload 180.0 mW on the frozen block, as in the tenth run. The ``--record``
left ``runs/signoff.csv`` byte for byte as committed. The run took 1 hour 34
minutes, against 3 hours 44 minutes for the eleventh run: this machine builds
the bench and runs the timing checks about twice as fast, and nothing else
heavy ran beside it.

Function checks of the later bench cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The errors run's cases of an error beat beside an early root and the chase
run's window case came after ``7a733d2``. Sign-off's function checks (``signoff
run -j 4 signoff/laburnum_ser.toml --only lock,design,bench,coverage,mutants``)
on ``857f6cb`` passed with them::

  PASS  bench        16 of 16 items passed, 167 s
  PASS  coverage     3 of 3 items passed, 343 s
  PASS  mutants      2 of 2 items passed, 588 s

Branch coverage rose from 98.84% to 98.95%, line coverage stayed at 99.85%,
and the mutant check drew the same mutants and left the same three survivors
(28 of 30 and 19 of 20). Every figure that the limits hold was unchanged. The
chase run printed the new case as ``window chase: length pass 7 samples,
longest 11; emit pass 7 samples, longest 11`` and ``window fast memory chase``
with 17 in both passes. These checks do not judge the goals, and the layout,
timing and ECO checks were not run again, because the bench cases change no
file that they read.

Thirteenth run: the read-back fix
---------------------------------

The corner-case run's new case failed on the RTL of the release (see
``runs/read_back_fix.rst``). The thirteenth run was the same ``make signoff
SIGNOFF='signoff run -j 8 --record'`` in a clean clone of ``1d86ba7``, which holds
the fix of the scout's read-back (``24a40c8``), the flow's setup repair margin of
20 ps after the clock tree and on the global routes, and the bench with that case.
Synthesis gave 80,526 cells. The layout repeated the trial of the same netlist
and margins::

  Timing: clock tree setup WNS 13.6 ps, TNS 0.0 ps, hold WNS 5.4 ps
  Timing: global route setup WNS 6.7 ps, TNS 0.0 ps, hold WNS 1.5 ps
  Timing: extracted setup WNS 9.7 ps, TNS 0.0 ps, hold WNS 6.7 ps

The frozen block's run::

  PASS  slack        42 of 42 items passed, 610 s
  PASS  bench        16 of 16 items passed, 710 s
  PASS  drc          3 of 3 items passed, 1557 s
  PASS  gatesim      24 of 24 items passed, 1671 s
  PASS  mutants      2 of 2 items passed, 1767 s
  OPEN  goals        7 of 8 items passed, 0 s
  SIGNOFF OPEN laburnum_ser (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack at SS is +12.8 ps, on the command port's input path from
``cmd_data[2]``, under the plan's margin of about 20 ps (+35.7 ps in the tenth
run). Hold at FF is +5.9 ps, power at the workload 180.2 mW, and static IR drop
2.61% on the worse rail. The placed utilization is 59.6%, with 23.4% SLVT cells
(24,145 of 103,011) and 27,457 instances that the update bans (584 SLVT flops
and 26,873 smallest-drive AOI and OAI cells). Every figure of the bench is that
of the tenth run. Branch coverage is 98.95% with the later cases, and the mutant
check left the same three survivors (28 of 30 and 19 of 20). Every own check
passed, among them the probed bench's twelve runs, the port register skew
(20.7, 13.9 and 12.8 ps at SS, TT and FF), the scan shift and the four-state
run.

The ECO::

  ECO: banned 27457 -> 0, swapped 27457, resized 28068, added 7096, removed 0, nets rerouted 68462, router violations 0, unrouted 0
  ECO: repaired       setup slow    -0.2 fast   170.3 TNS slow      -0.2  hold slow   20.6 fast    5.9  failing 1

The ECO took no clock gate to LVT this time. The ECO'd block's run::

  FAIL  slack        40 of 42 items passed, 323 s
          fail hold/func/FF: -0.002172 ns (at least 0), m_axi_rdata[80] to u_walker.u_read_buffer.capture_data[80]$_DFF_P_/D; 1 of 42899 endpoints miss, by 0.002172 ns in all
  FAIL  frozen       6 of 7 items passed, 330 s
          fail listed: 2 frozen.except names that match no change: u_walker.u_emit_pass.g_queue*.u_queue_gate.u_icg, u_walker.u_emit_pass.u_b2_gate.u_icg
  PASS  gatesim      24 of 24 items passed, 1894 s
  PASS  mutants      2 of 2 items passed, 1956 s
  OPEN  goals        7 of 8 items passed, 0 s
  SIGNOFF FAIL laburnum_ser-eco (not signed off): 26 passed; failed: frozen, slack; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Setup is met at SS by 8.8 ps. Hold at FF misses by 2.2 ps on one path, also
timed in the shift mode. The data leaves the port at the budget's reference, the
clock pin of a register of the emit pass (``presence_word[225]``, 223.7 ps after
the clock port at FF), and the capture register's clock arrives 36.5 ps after
that. The ECO's own timing gave +5.9 ps of hold at FF, so its hold repair, which
acts only where hold fails, left the path alone. The path was not repaired in
this session. The frozen check kept ports, pins, pin order, outline, logic and
clock tree, and failed only because the configuration still listed under
``except`` the two clock gates that the release's ECO had taken to LVT. That
list is removed (``c3fed7a``). The check, run again alone on the same layout
with that change (``signoff run signoff/laburnum_ser_eco.toml --only
lock,frozen``), passed::

  PASS  frozen       6 of 6 items passed, 184 s

Every own check of the ECO'd block passed: Vt mix (23.7% SLVT, 26,051 of
110,107, no banned instance), floorplan and scan targets, port register skew
(27.9, 18.9 and 12.3 ps at SS, TT and FF, window 30 ps) and the scan shift. The
ECO'd abstract and pin order equal the frozen ones. The ``--record`` rewrote
``runs/signoff.csv`` with the new layout's figures (setup, hold, power, cell
area, wire length and synthesis's cell count), and the bench figures did not
move.


Fourteenth run: the packer move and the ECO's port budgets
----------------------------------------------------------

The fourteenth run was the same ``make signoff SIGNOFF='signoff run -j 8
--record'`` in a clean clone of ``1273468``, which holds the packer's held last
beat (``29058a1``), the testbench's flat type with 2-byte tags and its window
rule, the ECO's constraints read again after every extraction (``aaf3610``) and
its LVT step (``8389c43``), see ``runs/packer_move.rst``. It took 1 hour 59
minutes. Synthesis gave 80,845 cells, and the layout repeated the trial of the
same netlist::

  Timing: clock tree setup WNS 22.4 ps, TNS 0.0 ps, hold WNS 5.2 ps
  Timing: global route setup WNS 17.4 ps, TNS 0.0 ps, hold WNS 1.1 ps
  Timing: extracted setup WNS 38.3 ps, TNS 0.0 ps, hold WNS 6.5 ps

The frozen block's run::

  PASS  slack        42 of 42 items passed, 565 s
  PASS  bench        16 of 16 items passed, 942 s
  PASS  drc          3 of 3 items passed, 1758 s
  PASS  gatesim      24 of 24 items passed, 2002 s
  PASS  mutants      2 of 2 items passed, 2112 s
  OPEN  goals        7 of 8 items passed, 0 s
  SIGNOFF OPEN laburnum_ser (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack at SS is +43.3 ps, on a read-buffer path (``freed_quarter`` into
``line_room``), and hold at FF +5.9 ps. Power at the workload is 179.6 mW and
static IR drop 2.61% on the worse rail. The placed utilization is 59.9%, with
22.3% SLVT cells (23,026 of 103,176) and 28,065 instances that the update bans
(550 SLVT flops and 27,515 smallest-drive AOI and OAI cells). The bench gave
``field_rate_per_lane`` 0.9910 and ``sustained_field_rate_per_lane`` 0.9984, and
its other figures are those of the tenth run. Coverage is 99.85% of lines and
98.97% of branches. The mutant check caught 28 of 30 and 18 of 20: besides the
three survivors of the earlier runs, its draw held a new one in the control logic,
``resident_other`` stuck at 0 in the emit pass (line 741 of ``walker_pass.sv``),
which is taken up below. Every own check passed, among them the probed bench's
twelve runs (``sustained_field_rate_per_lane_at_lanes`` 1.0000), the port register
skew (16.7, 12.4 and 11.6 ps at SS, TT and FF), the scan shift and the four-state
run.

The ECO::

  ECO: 61 cells on paths under the aim taken to LVT
  ECO: banned 28065 -> 0, swapped 28065, resized 41979, added 7110, removed 0, nets rerouted 74687, router violations 0, unrouted 0
  ECO: repaired       setup slow    -2.1 fast   167.0 TNS slow      -3.2  hold slow   12.1 fast    3.2  failing 2

It took the descriptor queue's three clock gates and the B2 stage's to LVT. The
ECO'd block's run::

  PASS  frozen       7 of 7 items passed, 286 s
  PASS  slack        42 of 42 items passed, 320 s
  PASS  gatesim      24 of 24 items passed, 2052 s
  PASS  mutants      2 of 2 items passed, 2221 s
  OPEN  goals        7 of 8 items passed, 0 s
  SIGNOFF OPEN laburnum_ser-eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Setup is met at SS by 3.3 ps, on a clock gate enable of the descriptor queue
that the ECO's own timing gave at -2.1 ps, and hold at FF by 0.9 ps, on
``m_axi_rdata[150]`` into the read buffer's capture register. Every own check of
the ECO'd block passed: Vt mix (19.2% SLVT, 21,120 of 110,286, no banned
instance), floorplan and scan targets, port register skew (17.7, 14.0 and
12.1 ps) and the scan shift. The ECO'd abstract and pin order equal the frozen
ones. The ``--record`` rewrote ``runs/signoff.csv``.

The surviving mutant ``resident_other`` stuck at 0 holds the early root's first
block out of B2 in the cycle of the move, so it costs a cycle at every move
between back-to-back messages and changes no message. The whole-beat case of the
workload run, which had caught it since the ninth run, allowed one idle cycle at
each move, because the design then left one. With the packer's held last beat
the design leaves none and the mutant one, and the bench printed the sustained
rate without judging it, so the mutant passed. The workload run now fails when
a sustained window falls under 0.99 (``faf6098``), and the whole-beat case
allows no idle cycle (ddf01be). A copy of the RTL with the mutant reads
0.9895 and leaves one idle cycle at each checked move, and the workload run ends
with BENCH FAIL; the design passes all twelve runs. CI's mutant check on
``faf6098`` caught the mutant (28 of 30 and 19 of 20).

Fifteenth run: the tightened workload checks
--------------------------------------------

The fifteenth run was the same ``make signoff SIGNOFF='signoff run -j 8
--record'`` in a clean clone of ``d7aef20``. It holds the design of the
fourteenth run and the two workload checks that came after it (``faf6098``,
``ddf01be``), so it was run to give the mutant figures of the bench as it
stands. It took 1 hour 58 minutes. Synthesis gave the same 80,845 cells, and the layout
and the ECO repeated the fourteenth run's figures to the last digit, as the
pinned thread counts give.

The frozen block's run::

  PASS  slack        42 of 42 items passed, 405 s
  PASS  bench        16 of 16 items passed, 758 s
  PASS  gatesim      24 of 24 items passed, 1722 s
  PASS  mutants      2 of 2 items passed, 1823 s
  OPEN  goals        7 of 8 items passed, 0 s
  SIGNOFF OPEN laburnum_ser (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check caught 28 of 30 and 19 of 20, against 28 of 30 and 18 of 20
in the fourteenth run. The early root's residency (``resident_other`` stuck at
0, line 741 of ``walker_pass.sv``) was drawn again and is now caught by
``test=workload``::

  110,control,caught,test=workload,rtl/walker_pass.sv:741: u_walker.u_emit_pass.resident_other stuck at 0

The three survivors are those of the tenth run: the command port's clock-gate
test enable, the ``!chosen[walk_visit]`` term of the early-root condition and
the output stream's first-beat ID condition. Every other figure equals the
fourteenth run's: setup +43.3 ps at SS, hold +5.9 ps at FF, 179.6 mW, IR drop
2.61%, coverage 99.85% of lines and 98.97% of branches, and the same bench
figures. Every own check passed.

The ECO repeated its figures too::

  ECO: banned 28065 -> 0, swapped 28065, resized 41979, added 7110, removed 0, nets rerouted 74687, router violations 0, unrouted 0
  ECO: repaired       setup slow    -2.1 fast   167.0 TNS slow      -3.2  hold slow   12.1 fast    3.2  failing 2

The ECO'd block's run::

  PASS  frozen       7 of 7 items passed, 350 s
  PASS  slack        42 of 42 items passed, 504 s
  PASS  gatesim      24 of 24 items passed, 2028 s
  PASS  mutants      2 of 2 items passed, 2177 s
  OPEN  goals        7 of 8 items passed, 0 s
  SIGNOFF OPEN laburnum_ser-eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Setup is met at SS by 3.3 ps and hold at FF by 0.9 ps, as in the fourteenth
run, with 180.1 mW, 2.62% of IR drop and 28 of 30 and 19 of 20 mutants caught.
Every own check of the ECO'd block passed, and the ECO'd abstract and pin order
equal the frozen ones. The ``--record`` wrote ``runs/signoff.csv`` again with
the same figures, since it records no mutant share, and the hand-off views'
figures (``make views-figures``) and both layout pictures equal those of the
fourteenth run.
