First synthesis
===============

The first synthesis of the whole design ran on the RTL of commit ``41a9340``, with local edits
to ``walker_pass.sv`` that were not yet committed (the file hashes are kept beside the netlist in
``build/synth/first``). It used the slow corner, LVT cells ahead of SLVT, the functional
constraints at 689 ps and the register policy that keeps every RTL register. The run took 28 s
of CPU on 4 threads.

Size
----

The design has 69,234 cells, of which 17,675 are registers, 125 are clock gates and 17 are
SRAM macros. That is under the plan's 80,000 instances and well under the 100,000 at which the
number of encode lanes would have been cut, so ``LANES`` stays at 4. The plan's size is about
13% high. SLVT cells are about 2% of the total.

================================  ============  ============
Figure                            Plan          Measured
================================  ============  ============
Cells                             80,000        69,234
Mean cell area                    0.14 um2      0.151 um2
Standard-cell area, no scan       11,200 um2    10,441 um2
Scan flops, added area                          1,287 um2
Standard-cell area with scan                    11,728 um2
Macro area (17 macros)            6,250 um2     6,123 um2
Core at 56% utilization           31,200 um2    31,877 um2
Core outline at 4:1               353 x 88 um   357 x 89 um
================================  ============  ============

The scan estimate swaps each of the 17,659 scanned flops for the ``SDFHx`` cell of the same
drive, which is 0.0729 um2 larger at every drive (``DFFHQNx1`` 0.2916 um2 against ``SDFHx1``
0.3645 um2). The eight asynchronous flops and the eight release flops of the reset
synchronizers are not scanned.

Area by unit
------------

A second run kept the units apart (``make synth-by-unit``), which adds 482 cells and 21 um2
against the flat netlist. Macro areas are included in their units.

==========================  =======  =========  ==========================================
Unit                          Cells   Area um2  Macros
==========================  =======  =========  ==========================================
``walker_pass`` (emit)       18,559    2,881.4  one 64x64 stack
``walker_pass`` (length)     17,085    2,665.8  one 64x64 stack
``byte_packer``               9,809    1,375.4
``field_extractor``           7,915    1,361.1
``read_buffer``               4,170    1,641.7  four 64x64 data banks
``encode_lane`` (four)        3,838      572.8
``out_stream``                3,182    1,672.7  four 128x64 output buffers
``schema_store``              1,952    3,356.9  four 256x64 banks, one 256x32 type table
``schema_loader``               957      137.0
``walker``                      762      115.3
``cmd_queue``                   684      142.6
``length_cache``                500      620.0  two 128x64 caches
``ar_issue``                    210       29.8
top level                        93       12.1
==========================  =======  =========  ==========================================

Timing
------

Synthesis estimates that the core clock is missed by 81 ps with ideal clocks, and by 16 ps once
the clock trees' skew is counted. Paths under the crossing and reset bounds miss by 62 ps. The
latest path runs from ``u_walker.u_length_pass.phase[3]`` to ``u_schema_store.type_known``. The
log lines behind these figures are kept in ``tools/logs/first_synthesis.txt``.

The table gives the worst path into each unit, timed with ideal clocks and with wire loads by
fan-out alone. Nets that synthesis leaves to the layout for buffering are timed unbuffered here,
so the figures are pessimistic where a path crosses such a net. 1,721 endpoints fail in all.

=========================  ========  ====  ==================================================
Endpoint unit              Slack ps  Ends  Worst path
=========================  ========  ====  ==================================================
``byte_packer``            -221.8     590  ``beat_credits[5]`` to ``window[431]``: the window
                                           load enable fans out unbuffered (174 and 180 ps)
``encode_lane``            -188.0     278  ``field_extractor.head_pointer[0]`` to
                                           ``first_value_length[0]``: the head select fans out
                                           before 10 levels of logic in the lane
``schema_store``           -108.7       9  ``length_pass.phase[3]`` to ``type_known``: the
                                           length pass request, arbitration and flag update
``read_buffer``            -107.1     670  ``emit_pass.request_length[1]`` to
                                           ``line_room[12]``: reservation arithmetic
``walker_pass`` (emit)      -61.4     104  ``field_extractor.head_pointer[0]`` to
                                           ``string_left[6]``
``out_stream``              -60.3      10  ``read_pointer[4]`` to ``read_pointer[6]``
``walker_pass`` (length)    -56.9      60  ``walk_visit`` to ``held[17]``
``field_extractor``           4.8       0
``cmd_queue``                18.6       0
``ar_issue``                 28.5       0
``length_cache``            132.8       0
``schema_loader``           216.3       0  fabric clock, from ``ahb_hwdata``
=========================  ========  ====  ==================================================

RTL faults found
----------------

- ``walker`` drives ``command_ready`` from ``length_type_grant``, and ``schema_store`` feeds
  ``command_start`` (the same signal) back into ``perform_write`` and so into that grant. This is
  a combinational loop. The early sign-off run fails ``constrained`` on it (``loops/func`` and
  ``loops/shift``, at the cell that the timer cuts), and the equivalence check stops without an
  answer. The loop must be broken in the RTL, not hidden by ``set_disable_timing``.
- ``out_stream.sv`` line 230 reads ``prefetch`` past its end of ``[2:0]``, so the RTL leaves
  ``next_beat`` unknown there, and the equivalence check has to let such unknown values of the
  RTL take any value.
- ``schema_store`` drives ``commands_active`` from a compare of ``active_count`` and sends it
  straight into the synchronizer ``u_active_sync``. A glitch of the compare can be sampled, so it
  should come from a register.

Checks
------

The early sign-off run on this netlist (``signoff run --early``) passed ``lock``, ``sdc`` and
``exceptions`` in both modes, and failed ``constrained`` only on the loop above. The
equivalence check failed with no answer because of the loop. With the loop cut by a local edit
of ``schema_store.sv`` in a scratch copy (``!command_start`` taken out of ``perform_write``),
the netlist of that copy was proved equal to its RTL in 15 s, so the check itself runs at full
size. Nothing was simulated, and no layout was run.
