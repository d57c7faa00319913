Layout of the throughput and chase revision
===========================================

The early next root, the string line release and the chase of eight
candidates were merged at ``b56102f`` and laid out with ``make layout`` at 8
threads on the installed kit's cells. Synthesis gave 81,548 cells (17,184 um\
:sup:`2`), against 71,037 for the frozen RTL, most of them the chase's eight
64-bit pointer-word registers and their selects in each pass.

Placement missed by 38.4 ps, on a path that the merge created::

  Startpoint: u_walker.u_emit_pass.candidate_count[2]$_DFFE_PP_
  Endpoint: u_walker.u_emit_pass.decided_limit[7]$_DFFE_PP_
   ... NAND5xp2 OR2x2 (fanout 22) NOR2xp33 (252 ps slew) AOI21xp5 OAI322xp33
                             -38.4   slack (VIOLATED)

The scout's decided limit took the picked candidate's index through the pick's
binary encoding and an 8-way select. The pick is already one-hot, so the index
is now formed as an AND-OR of the one-hot pick, which removes the encoder and
the select's decode from the path (``2b2cd8a``). The bench passed unchanged.

The merged run also ended with one hold miss at FF after extraction, on a
length-cache SRAM input (``merged[34]`` to ``wdata_in[34]``, -12.8 ps). The
routed hold repair had met hold on the first route's parasitics, but the nets
that it rerouted came out longer than it estimated. The route stage now
extracts again after that reroute and repeats the repair once when hold is
missed.

=====================================  ==============  ==============
Figure                                 ``b56102f``     ``2b2cd8a``
=====================================  ==============  ==============
placement setup WNS                    -38.4 ps        +17.8 ps
clock tree setup / hold                -14.2 / 5.5 ps  +7.0 / 5.4 ps
global route setup / hold              -33.9 / -0.7    +15.4 / 3.8 ps
routed setup, before hold repair       +19.9 ps        +23.3 ps
extracted setup / hold                 +19.4 / -12.8   +23.3 / +6.5 ps
router violations                      0               0
=====================================  ==============  ==============

In the second run the reroute left hold met (+6.5 ps), so the repeated repair
did not run. It has not yet been seen to act on a layout.

Setup on the input port paths
-----------------------------

The sixth whole sign-off run (``17ffa69``) missed setup by 1.2 ps at SS on
``cmd_data`` into ``u_cmd_queue.port_data``, paths that carry up to five hold
buffers. In that layout the second hold round did act: the reroute left hold
at -7.2 ps, and the repeated repair brought it to +7.0 ps. Two trials followed,
each from a clean layout of the same netlist at 8 threads, with sign-off's
slack check on the first:

=====================================  ==============  ==============  ==============
Figure                                 ``17ffa69``     setup margin    HB cells barred
                                                       20 ps in hold   outside the
                                                       repair          hold repair
=====================================  ==============  ==============  ==============
placement setup WNS                    -26.5 ps        -26.5 ps        -15.0 ps
extracted setup / hold (flow)          +11.8 / +7.0    +17.8 / +7.4    -5.8 / +6.7
sign-off setup, func, SS               -1.2 ps         -3.5 ps         not run
=====================================  ==============  ==============  ==============

In the third layout the worst path took three hold buffers (``HB2xp67``,
``HB3xp67``, ``HB4xp67``, 247 ps at SS), two of them from the clock tree
stage. After routing, its hold slack at FF was +53.4 ps, so most of that delay
was no longer needed: the command port register's clock had moved against the
reference register from which the port budgets are counted. Neither trial was
committed.

The cause was in the port budgets. The constraints count each port's budget
from the register whose clock arrives nearest the mean, and pick it as they
are read. The flow read them before any wires were estimated, so its
reference register's clock arrived at 392.8 ps at SS in the routed layout,
against 407.6 ps for the register that sign-off picks on the extracted
wires. Every input port path therefore had about 15 ps less setup slack at
sign-off than in the flow, and the hold repair padded those paths against the
wrong edge. The flow now reads the constraints again after each estimate or
extraction of the wires (``refresh_port_budgets`` in ``flow/setup.tcl``). In a
clean layout of the same netlist, sign-off's slack and electrical checks
passed::

  Timing: global route setup WNS 19.2 ps, TNS 0.0 ps, hold WNS 1.9 ps
  Timing: routed setup WNS 39.8 ps, hold WNS -3.9 ps before hold repair
  Timing: routed setup WNS 39.8 ps, hold WNS -7.2 ps before hold repair
  Timing: extracted setup WNS 39.3 ps, TNS 0.0 ps, hold WNS 7.2 ps
  PASS  electrical   13 of 13 items passed, 587 s
  figures: period_ns=0.689 setup_slack_ns=0.035716 hold_slack_ns=0.0058

The other checks of sign-off were not run on this layout.
