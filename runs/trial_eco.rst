Trial ECO for the kit update
============================

The kit update bans the smallest-drive AOI and OAI cells in every Vt and all SLVT flops, and
raises wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7. ``make eco-kit`` writes the
updated layer RC, extraction rules, cell views and banned list under ``build/kit_update``, and
``make eco`` swaps, repairs and reroutes the routed database with them. This trial ran the ECO
scripts of commit ``ccb90db`` on the routed database that the flow had left at commit
``37ce7b3``, copied to ``build/eco/frozen`` before the flow ran again (``make eco
ECO_START=build/eco/frozen/6_final.odb``). It took about 2 minutes on 4 threads, with a peak
of 2.2 GB, and a second run gave the same figures.

That database still misses setup at the slow corner (-336.5 ps here, and -60 to -380 ps in the
runs so far), so the trial shows how the ECO works and what it costs, not closure.

Results
-------

The ECO prints one line of figures at each step, timed on its own extraction at both corners.
The frozen line uses the kit's extraction rules, the other two the updated ones::

  frozen         setup slow  -336.5 fast   -26.9 TNS slow  -93240.9  hold slow    9.7 fast    1.3  failing 1143
  swapped        setup slow  -341.8 fast   -30.4 TNS slow -101514.0  hold slow    9.5 fast    1.2  failing 1243
  banned 0 -> 0, swapped 0, resized 7, added 0, removed 0, nets rerouted 19, router violations 0, unrouted 0
  repaired       setup slow  -339.7 fast   -31.1 TNS slow -102140.3  hold slow    9.5 fast    1.2  failing 1245

==============================  ==========  ==========  ===========  =========  =========  =========
State                           Setup slow  Setup fast  TNS slow     Hold slow  Hold fast  Failing
                                ps          ps          ps           ps         ps         endpoints
==============================  ==========  ==========  ===========  =========  =========  =========
Frozen, kit rules               -336.5      -26.9       -93,241      9.7        1.3        1,143
After swaps, updated rules      -341.8      -30.4       -101,514     9.5        1.2        1,243
After repair and reroute        -339.7      -31.1       -102,140     9.5        1.2        1,245
==============================  ==========  ==========  ===========  =========  =========  =========

The sign-off command reads setup 7 to 10 ps better than the ECO's own extraction. Its slack
check on the frozen DEF with the kit's rules, and on the ECO'd DEF with the updated rules in
every corner, gave:

==============================  ==========  ==========  ==========  =========  ==========
Sign-off                        Setup SS    Setup TT    Setup FF    Hold FF    SS misses
==============================  ==========  ==========  ==========  =========  ==========
Frozen, kit rules               -326.2 ps   -127.2 ps   -25.8 ps    1.5 ps     1,055
ECO'd, updated rules            -333.0 ps   -133.2 ps   -29.8 ps    1.5 ps     1,121
==============================  ==========  ==========  ==========  =========  ==========

Both runs name the same worst path, from the schema bank read data
(``u_schema_store.g_bank[3].u_bank.u_macro/rd_out[43]``) to ``u_schema_store.type_known``.
On the ECO'd layout, sign-off also passed routing (no open, short or rule violation),
electrical (the one slew miss of the frozen layout is gone), corners (with the updated rules for
SS, TT and FF) and the frozen check, which found no change of ports, pins, pin order, outline,
logic or clock tree. It counted 7 cells resized, 6 of them moved by legalization, and 21 nets
rerouted. No keep value of that check covers the macros alone, so their placement was compared
in the two DEFs: the 17 macros stand where they stood, and the project's floorplan check passed
on the ECO'd DEF.

Banned cells
------------

The frozen database holds no banned instance, before or after the ECO (``make eco-report`` runs
the Vt check with ``--no-banned``: 92,136 cells, 9.0% SLVT). Synthesis and the flow's repairs
already bar every fractional-drive cell and every SLVT flop, so the swap step had nothing to do,
and the 19 to 25 ps that R11 of the design review expects from a swap to an LVT flop does
not arise in this flow.

The swap was therefore tried on a scratch copy of the frozen database, in which 100 instances
were set to banned cells. Each went to its allowed twin and none was left:

================================  =====  ================================
Seeded cell                       Count  Swapped to
================================  =====  ================================
``AOI21xp33_ASAP7_75t_R``         20     ``AOI21xp5_ASAP7_75t_R``
``OAI22xp33_ASAP7_75t_R``         20     ``OAI22xp5_ASAP7_75t_R``
``AOI211xp5_ASAP7_75t_SL``        14     ``AOI211x1_ASAP7_75t_SL``
``SDFHx1_ASAP7_75t_SL``           20     ``SDFHx1_ASAP7_75t_L``
``SDFHx2_ASAP7_75t_SL``           18     ``SDFHx2_ASAP7_75t_L``
``DFFASRHQNx1_ASAP7_75t_SL``      8      ``DFFASRHQNx1_ASAP7_75t_L``
================================  =====  ================================

Capacitance and repair
----------------------

The added wire capacitance costs 5.3 ps on the worst path at the slow corner, 8.3 ns of TNS and
100 more failing endpoints. Hold moves by 0.2 ps at most. The setup repair resized 6 cells on the
worst path and the slew repair one more, which gained 2.1 ps there, while TNS grew by 0.6 ns
after the reroute. With the worst path 340 ps short, the repair takes the target to be out of
reach and stops early, so the endpoints that the capacitance pushed under zero were not worked
on. On a frozen database that meets timing, every failing endpoint is one that the update
broke, and this trial cannot show what repairing those costs.

The first run repaired hold with a 3 ps margin whether or not hold failed. It added 1,402 hold
buffers and resized 499 cells for endpoints that already met hold by 1.2 ps, rerouted 3,754
nets, and left setup at -343.3 ps. The ECO now repairs hold only where an endpoint fails.

Not checked
-----------

Of the sign-off, only routing, parasitics, corners, slack, electrical and frozen ran on the
ECO'd layout. DRC, LVS, equivalence, clocks, power, IR drop and the project's scan and port skew
scripts were not run on it. The frozen database that this trial started from is not the one
that the flow builds now.

Second trial, on the frozen release database
--------------------------------------------

The ECO ran again, with ``make eco-kit eco``, on the routed database of the frozen RTL (layout of
commit ``73c85d9`` in a clean clone, the one that the second whole sign-off ran on). That
database meets setup and hold, so this trial shows the update's cost on a closed design. The
figures are the ECO's own, from the updated extraction rules::

  ECO: frozen         setup slow    14.6 fast   198.9 TNS slow       0.0  hold slow   18.6 fast    5.9  failing 0
  ECO: 0 banned instances in the frozen database
  ECO: swapped        setup slow     9.3 fast   195.6 TNS slow       0.0  hold slow   19.7 fast    6.1  failing 0
  ECO: banned 0 -> 0, swapped 0, resized 0, added 0, removed 0, nets rerouted 0, router violations 0, unrouted 0

==============================  =============  =============
figure                          frozen         after update
==============================  =============  =============
setup slack, slow corner        +14.6 ps       +9.3 ps
setup slack, fast corner        +198.9 ps      +195.6 ps
hold slack, slow / fast         +18.6 / +5.9   +19.7 / +6.1
banned instances                0              0
cells changed, nets rerouted    -              0, 0
==============================  =============  =============

The added capacitance costs 5.3 ps at the slow corner and leaves 9.3 ps, which is under the 20 ps
that the plan keeps for the update but still positive, so the ECO had nothing to repair. The
sign-off of the ECO'd block (``signoff/laburnum_ser_eco.toml``) was not run in this trial.
