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
of the fifth release run, at commit 71e1145.

## Status

The block signs off: the fifth whole sign-off run (`make signoff` in a clean clone of commit
71e1145, running `signoff run signoff/laburnum_ser.toml --record`) ended in SIGNOFF PASS with 28
checks passed. Figures are from that run, except where a row names another run. The run records
are in `runs/` (`runs/signoff.rst` for the sign-off runs, `runs/placement.rst` for placement).

| Target (specification) | Measured | Run | Status |
|---|---|---|---|
| Core clock 1.45 GHz at SS, 0.63 V, 100 C, 20 ps setup uncertainty, 5% OCV | setup slack +24.8 ps (TT +147.9, FF +188.8) | whole sign-off | met, with the 20 ps kept for the kit update |
| Hold, 8 ps uncertainty, at SS and FF | hold slack +15.1 ps (SS), +4.5 ps (FF) | whole sign-off | met |
| Fabric clock 500 MHz, asynchronous, 60 ps | timed in both modes; 9 crossings listed and checked | whole sign-off | met |
| Modes: functional and scan shift at 200 MHz | both timed at SS, TT, FF; shift setup slack +3,255 ps | whole sign-off | met |
| Port budgets: 310 / 276 ps fabric, 242 ps transport, 1.0 ns AHB | met at every corner; port registers within 15.3 ps of the mean (the project's skew script: 15.5, 11.6 and 12.9 ps at SS, TT, FF) | whole sign-off | met |
| Field rate at least 0.99 a lane | 1.0133 | bench, workload run | met |
| String data at least 31.7 bytes a cycle | 31.711 | bench, workload run | met, thin margin |
| Pointer chase at most 5 cycles | 3 | bench, chase run | met on the chase run's graphs; see review findings F2, F3 |
| Outline 4:1 strip from 56% starting utilization | die 371.52 x 92.88 um, core 367.20 x 88.56 um, 57.0% at the floorplan | floorplan | met, frozen |
| Pins by edge (fabric north, output south, AHB, clocks, resets, scan west) | all 924 signal pins on their edges | floorplan check | met |
| Signals on M1 to M7, M8 and M9 power only | no signal above M7 | whole sign-off, floorplan check | met |
| SLVT at most 32% of cells | 12.9% (12,196 of 94,807 cells) | Vt check | met |
| Static IR drop at most 3% a rail | 2.61% (worse rail), with each macro at its Liberty power plus 2.5 mW | whole sign-off | met |
| Full scan, 16 chains | 16 chains holding 19,142 flops (the 16 reset synchronizer flops stay out) | floorplan and scan shift checks | met: every chain shifts, every flop in its place |
| Control outputs known after reset | none unknown from all X | four-state reset run | met |
| DRC, LVS, routing | 0 router violations, DRC and LVS pass | whole sign-off | met |
| Bench, gate simulation, coverage, mutants | pass; 99.7% lines, 98.7% branches; 29 of 30 and 18 of 20 mutants | whole sign-off | met; three survivors listed in the design review |
| Placed timing within about 5% of the period at SS | -22.1 ps, two ends of the pointer chase | placement of 71e1145 | met |
| Kit update: no banned cell, every target on the new capacitance | 0 banned; on the updated kit setup +21.3 ps (TT +141.0, FF +183.5), hold +16.2 ps (SS), +5.7 ps (FF) | ECO'd block's sign-off | met; sign-off OPEN on the frozen check alone (tool, see below) |

The RTL was frozen at commit 95b1c61, and the outline was fixed from its synthesis: 12,222 um2
of cells with scan flops and 6,250 um2 of macros at 56% give a core of 32,520 um2, which a 4:1
strip on the 2.16 um grid makes 367.20 by 88.56 um, inside a die of 371.52 by 92.88 um
(34,507 um2). `CORE_SIZE` in `flow/flow.mk` holds it, and `doc/pin_order.txt` is the pin order
that the neighbors build against. The RTL changed once after the freeze, at dae3a1d, where the
length pass adds its sums in two halves and the spare slot's clock gate no longer waits for the
push; together with the placement repair settings in `tools/repair_settings.tcl` this brought
placed timing from -53.4 ps to -22.1 ps and sign-off setup slack from +17.0 ps to +24.8 ps. The
outline, pins and macro placement did not change.

The kit update's ECO ran on the release database in the same clone (`make eco-kit eco`). The
frozen design holds no banned cell, and the added capacitance took setup from 20.1 to 16.6 ps on
the ECO's own extraction, so the ECO changed nothing and the ECO'd database equals the frozen one.
The ECO's sign-off (`signoff run signoff/laburnum_ser_eco.toml --record`, with the updated rules
and cell views) passed 28 checks and ended in SIGNOFF OPEN on one item: its frozen check stops
with `frozen.start is the final layout itself` when the ECO leaves the layout unchanged, and judges
nothing. That item stands in `signoff/pending` with a reason that starts with `tool:`, and the
project's `make check-eco-unchanged` stands in for it and passes (the two DEFs are equal byte for
byte). The ECO'd block is therefore not signed off by the command's verdict, although every check
that the command could run on it passed. The record is `runs/eco.rst`.

CI (`make ci`, `.ci/run` with an empty HOME) passed from a clean clone of 71e1145 in 28.5 minutes: 8 passed, 0 failed.

Open items:

- The built design misses the review's harder cases, each printed by the bench as a recorded
  figure: back-to-back flat messages sustain 0.66 fields a cycle a lane (F4), strings beside a
  16-line root and a chased child move 9.6 bytes a cycle (F1), and the chase takes 12 to 184
  cycles when a window of null fields, a 1-cycle memory, a deep walk or the length pass's quota
  gets in the way (F2, F3). Nested messages run at 0.05 fields a cycle a lane. These are
  findings F1 to F4 of `doc/design_review.rst`.
- Three mutants survive the sign-off's mutant check. None can be told apart at the ports (one
  changes only clock activity, one only the cycle of a recorded chase figure, one holds the same
  ID), so they are listed in `doc/design_review.rst` and not answered with a test.
- The ECO'd block's frozen check is pending for the tool reason above.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the CI run (bench, coverage and mutants, the wire-format cross-check, synthesis, the layout through routing, early sign-off, the floorplan and scan check, sign-off's layout and slack checks, equivalence of the last netlist with the RTL). It prints `N passed, N failed`. |
| `make synth` | Synthesis into `build/synth/laburnum_ser.v` |
| `make layout` | Floorplan, power grid, scan, placement, clock tree, routing, fill and GDS into `build/layout/` (one database per stage) |
| `make views` | Hand-off views under `build/views/`: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS and the pin order |
| `make eco-kit eco` | The kit update written outside the kit, then the ECO on the routed database, into `build/eco/` |
| `make signoff` | Rebuilds everything from a clean checkout, runs `signoff run signoff/laburnum_ser.toml` and the project's own checks, then the kit update, the ECO, `signoff run signoff/laburnum_ser_eco.toml` and the ECO's banned-cell and unchanged-layout checks. After a change that moves the figures, `make signoff SIGNOFF='signoff run -j 4 --record'` renews `runs/signoff.csv`, which is then committed |
| `make sim` | The testbench in Verilator, all twelve runs |
| `make own-checks` | The project's own checks: floorplan and scan targets, Vt mix, port register skew, scan shift through every chain, four-state reset run |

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
