# Laburnum-SER

Laburnum-SER is the tagged wire-format message serializer slice of an RPC offload
chip. It takes commands (object pointer, message type, request ID) on a 128-bit
stream, walks the object graph depth-first over a 256-bit AXI4 read master, sizes
every submessage in a length pass, and streams the encoded message (field tags,
base-128 varints, zigzag integers, length-delimited strings and submessages) on a
256-bit stream to the transport engine. Schemas are loaded over AHB-Lite. The block
is one flat level, `laburnum_ser`, on ASAP7 at 1.45 GHz, with four encode lanes and
17 SRAM macros.

![Layout of the frozen block: the macro row at mid-height between the fabric (north) and transport (south) bands](doc/layout.png)

The picture is drawn by `make picture` (`flow/image.tcl`) from the routed layout
of the sixth whole sign-off run, at commit 17ffa69.

## Status

The block is not signed off. The sixth whole sign-off run (`make signoff` in a clean clone of
commit 17ffa69 beside the locked limits, with `signoff run -j 8 --record`) ended in SIGNOFF FAIL:
25 checks passed, the setup check and the gate-level runs failed, and the goals check was open
on the large-root string figure. The setup miss was mended after that run (commit e9b4ac8) and
checked by sign-off's slack and electrical checks alone. The gate-level failure came from a
testbench case, corrected at 433e623 and checked in the RTL bench alone. Figures
are from the sixth run unless a row names another. The run records are in `runs/`
(`runs/signoff.rst` for the sign-off runs, `runs/revision_layout.rst` for the layouts of this
revision, `runs/installed_kit.rst` for the frozen design's cell set and its ECO trial).

| Target (specification) | Measured | Run | Status |
|---|---|---|---|
| Core clock 1.45 GHz at SS, 0.63 V, 100 C, 20 ps setup uncertainty, 5% OCV | setup slack -1.2 ps at SS (TT +129.2, FF +182.2); +35.7 ps at SS after the port-budget fix | sixth run; fix: slack check on a clean layout of e9b4ac8 | met after the fix, not by a whole run |
| Hold, 8 ps uncertainty, at SS and FF | +20.5 ps (SS), +4.4 ps (FF); +5.8 ps after the fix | sixth run; fix as above | met |
| Fabric clock 500 MHz, asynchronous, 60 ps | timed in both modes; crossings checked | sixth run | met |
| Modes: functional and scan shift at 200 MHz | both timed at SS, TT, FF; shift setup slack +3,152 ps | sixth run | met |
| Port budgets: 310 / 276 ps fabric, 242 ps transport, 1.0 ns AHB | port registers within 18.8 ps of the mean (the project's skew script: 18.2, 17.2 and 17.2 ps at SS, TT, FF); the input port miss above | sixth run | met after the fix |
| Field rate at least 0.99 a lane | 0.9903, over windows that hold every encoding cycle | bench, workload run | met, thin margin |
| Sustained field rate at least 0.99 a lane | 0.9984 over 12 back-to-back flat messages | bench, workload run | met |
| String data at least 31.7 bytes a cycle | 31.711 | bench, workload run | met, thin margin |
| Strings beside a 16-line root and a chased child, at least 31.7 bytes a cycle | 16.718 (9.555 before this revision) | bench, workload run | missed, pending |
| Pointer chase at most 5 cycles without contention | deep chain and trees 4, later line 4, null window 4, 1-cycle memory 5 | bench, chase run | met |
| Chase in the length pass below a full quota | 25 cycles, a wait at the pass's quota of read-buffer lines | bench, chase run | contention, as the specification counts it |
| Chase from a parent while the walk is still in the grandparent | 173 cycles (emit pass 124) | bench, chase run | missed, pending (a wait of the design) |
| Outline 4:1 strip from 56% starting utilization | die 371.52 x 92.88 um (34,507 um2), core 367.20 x 88.56 um | floorplan, goals check | met, frozen |
| Pins by edge (fabric north, output south, AHB, clocks, resets, scan west) | all 924 signal pins on their edges, pin order unchanged | floorplan check | met |
| Signals on M1 to M7, M8 and M9 power only | no signal above M7 | sixth run, floorplan check | met |
| SLVT at most 32% of cells | 16.9% (17,263 of 102,404 cells); the frozen design holds 29,386 instances that the kit update bans | Vt check, sixth run | met |
| Static IR drop at most 3% a rail | 2.62% (worse rail), with each macro at its Liberty power plus 2.5 mW | sixth run | met |
| Full scan, 16 chains | 16 chains holding 20,791 flops, every chain shifts | scan shift check, sixth run | met |
| Control outputs known after reset | none unknown from all X | four-state reset run, sixth run | met |
| DRC, LVS, routing | 0 router violations, DRC and LVS pass | sixth run | met |
| Bench, gate simulation, coverage, mutants | RTL bench passes; the gate-level corner-case run failed on a testbench case that read unwritten descriptors, since corrected (433e623; the RTL bench passes with random start-up values, the gate-level runs were not run again); 99.85% lines, 98.84% branches; 26 of 30 and 16 of 20 mutants | sixth run | gate-level runs open, pending |
| Placed timing within about 5% of the period at SS | -26.5 ps | sixth run's layout | met |

The frozen design is now built on the installed kit's cells alone: synthesis maps flops to LVT,
the repairs may move a flop to SLVT where its path gains, and the fractional drives and SLVT
flops are allowed (`tools/synth.tcl`, `flow/setup.tcl`, each remaining bar with its measured
reason). It therefore holds cells that the kit update bans, and the ECO (`make eco-kit eco`)
has real work. On the sixth run's database it replaced all 29,386 banned instances, added
11,355 cells in three repair rounds and met setup by 0.4 ps and hold by 2.3 ps on the updated
kit's extraction, with no router violation (`runs/eco.rst`). The ECO'd block's own sign-off run
(`signoff/laburnum_ser_eco.toml`, updated rules and views) was stopped before it ended, to leave
the machine to the CI check: by then setup and hold, equivalence, the bench and LVS had passed on
the updated kit, and the frozen check had kept ports, pins, pin order and outline but failed on
its logic and clock tree items (see the open items). DRC, IR, the gate-level runs and the mutants
of the ECO'd block did not run to their end.

This revision of the RTL opens the next flat command's root while the current body is emitted
and moves between messages with no slot cycle, chases from a window of eight candidates in four
registered cycles, and releases a visit's read-buffer lines around a long string and reads them
again after it. Its specification was reviewed before the RTL was written, and the findings are
in `doc/design_review.rst`.

CI (`make ci`, `.ci/run` with an empty HOME) passed from a clean clone of commit 222dfdb in 37.6
minutes (8 passed, 0 failed), over the 30 minutes aimed at: the function step with mutants took
13.8 minutes and sign-off's layout and slack checks 14.1. Later commits change only records,
documents, the README and the pending list.

Open items, each in `signoff/pending` where a check reports it:

- Gate-level runs: the corner-case run failed in the sixth run because one of its cases built a
  type over descriptor writes that the loader refused, and so read the banks' start-up content.
  The case is corrected (433e623) and passes in the RTL bench with random and all-ones start-up
  values; the gate-level runs have not been run again.
- Strings beside a 16-line root with a chased child: 16.718 bytes a cycle against 31.7. The
  string's lines stream at a line a cycle, but its last beat waits for the fields after it, whose
  lines are read again.
- The chase misses the bound where the design waits by its own choice: the deep walk (173
  cycles), the scout's scan of one descriptor block in three cycles, the read-back after eight
  absent candidates, and the wait for a visit's last burst with a fast memory (the last three
  worked by hand, not in the chase run).
- The ECO'd block: the frozen check's logic rule fails on the replacements of single-drive AOI and
  OAI cells by two cells (5,988 registers), and its clock tree item on eight clock buffers that
  the ECO's legalization moved by one site. Its slack, equivalence, bench and LVS checks passed on
  the updated kit before its run was stopped.
- Five mutants survive the sign-off's mutant check; they are listed in the design review.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the CI run (bench, coverage and mutants, the wire-format cross-check, synthesis, the layout through routing, early sign-off, the floorplan and scan check, sign-off's layout and slack checks, equivalence of the last netlist with the RTL). It prints `N passed, N failed`. |
| `make synth` | Synthesis into `build/synth/laburnum_ser.v` |
| `make layout` | Floorplan, power grid, scan, placement, clock tree, routing, fill and GDS into `build/layout/` (one database per stage) |
| `make views` | Hand-off views under `build/views/`: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS and the pin order |
| `make eco-kit eco` | The kit update written outside the kit, then the ECO on the routed database, into `build/eco/` |
| `make eco-views check-views-equal` | The ECO'd database's hand-off views, and the check that its LEF and pin order equal the frozen ones |
| `make signoff` | Rebuilds everything from a clean checkout, runs `signoff run signoff/laburnum_ser.toml` and the project's own checks, then the kit update, the ECO, `signoff run signoff/laburnum_ser_eco.toml`, the ECO's banned-cell check, and both sets of hand-off views with their comparison. After a change that moves the figures, `make signoff SIGNOFF='signoff run -j 4 --record'` renews `runs/signoff.csv`, which is then committed |
| `make sim` | The testbench in Verilator, all twelve runs |
| `make own-checks` | The project's own checks: floorplan and scan targets, Vt mix, the probed testbench (lane windows and clock gates), port register skew, scan shift through every chain, four-state reset run |

`build/` is best made a link to a folder outside the checkout. Every result is
rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `laburnum_ser.sv` is the top |
| `models/` | Behavioral models of the four SRAM macros |
| `tb/` | Self-checking testbench and reference model |
| `tests/` | Wire-format cross-check, cases of the project's own checks (`tests/cases/`) |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc` |
| `flow/` | Layout flow: setup, floorplan, power grid, scan, placement, clock tree, routing, finishing, views |
| `eco/` | Kit update and ECO scripts |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `scripts/` | The project's own checks |
| `tools/` | Tool commands, the synthesis script and tool notes (see `tools/README.rst`) |
| `doc/` | Specification, interface, integration notes, design review, pin order |
| `runs/` | Run table (`runs.csv`) and run records |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, and these open tools: OpenROAD,
Verilator, Yosys, KLayout, Python 3 with the `protobuf` package (the wire-format
cross-check; `.ci/run` installs it), and the ASAP7 platform of the installed flow
scripts (`$FLOW_HOME/platforms/asap7`).
