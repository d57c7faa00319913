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
of the release run at commit 3bf5485.

## Status

The block signs off: the third whole sign-off run (`signoff run signoff/laburnum_ser.toml`, on
the layout of commit 947faf8 with the RTL frozen at 95b1c61, in a clean clone) ended in SIGNOFF
PASS with 27 checks passed. Figures are from that run, except where a row names another run. The run records are in `runs/` (`runs/signoff.rst` for these runs).

| Target (specification) | Measured | Run | Status |
|---|---|---|---|
| Core clock 1.45 GHz at SS, 0.63 V, 100 C, 20 ps setup uncertainty, 5% OCV | setup slack +17.0 ps (TT +133.0, FF +189.9) | whole sign-off | met |
| Hold, 8 ps uncertainty, at SS and FF | hold slack +19.4 ps (SS), +5.5 ps (FF) | whole sign-off | met |
| Fabric clock 500 MHz, asynchronous, 60 ps | timed in both modes; 9 crossings listed and checked | whole sign-off | met |
| Modes: functional and scan shift at 200 MHz | both timed at SS, TT, FF; shift setup slack +3,252 ps | whole sign-off | met |
| Port budgets: 310 / 276 ps fabric, 242 ps transport, 1.0 ns AHB | met at every corner; port registers within 20.4 ps of the mean (the project's skew script: 18.7, 17.2 and 18.0 ps at SS, TT, FF) | whole sign-off | met |
| Field rate at least 0.99 a lane | 1.0133 | bench, workload run | met |
| String data at least 31.7 bytes a cycle | 31.711 | bench, workload run | met, thin margin |
| Pointer chase at most 5 cycles | 3 | bench, chase run | met on the chase run's graphs; see review findings F2, F3 |
| Outline 4:1 strip from 56% starting utilization | die 371.52 x 92.88 um, core 367.20 x 88.56 um, 56.8% at the floorplan | floorplan of the frozen RTL | met, frozen |
| Pins by edge (fabric north, output south, AHB, clocks, resets, scan west) | all 924 signal pins on their edges | floorplan check | met |
| Signals on M1 to M7, M8 and M9 power only | no signal above M7 | whole sign-off, floorplan check | met |
| SLVT at most 32% of cells | 9.7% (9,328 of 95,773 cells) | Vt check | met |
| Static IR drop at most 3% a rail | 2.62% (worst rail), with each macro at its Liberty power plus 2.5 mW | whole sign-off | met; 3.05% and 3.17% in the whole run of 73c85d9 |
| Full scan, 16 chains | 16 chains holding 19,123 of 19,139 flops (the 16 reset synchronizer flops stay out) | floorplan and scan shift checks on the layout of 73c85d9 | met: every chain shifts, every flop in its place |
| Control outputs known after reset | 350 samples from all X, none unknown | four-state reset run | met |
| DRC, LVS, routing | 0 router violations, DRC and LVS pass | whole sign-off | met |
| Bench, gate simulation, coverage, mutants | pass; 99.7% lines, 98.7% branches; 29 of 30 and 18 of 20 mutants | whole sign-off | met |
| Kit update: no banned cell, every target on the new capacitance | 0 banned; setup +9.3 ps at SS after the update | trial ECO | trial only, the ECO'd block's sign-off not run |


The RTL is frozen at commit 95b1c61. The outline was fixed from the synthesis of that RTL:
12,222 um2 of cells with scan flops and 6,250 um2 of macros at 56% give a core of 32,520 um2,
which a 4:1 strip on the 2.16 um grid makes 367.20 by 88.56 um, inside a die of 371.52 by
92.88 um (34,507 um2). `CORE_SIZE` in `flow/flow.mk` holds it, and `doc/pin_order.txt` is the
pin order that the neighbors build against.

The second whole run (layout of 73c85d9) failed only the static IR drop (3.05% and 3.17%);
widening the M5 straps over the SRAMs (947faf8) brought it to 2.11% and 2.62%, and the third
run passed. The runs ran in a clone with no copy of the locked limits beside it, so `lock` read
N/A there; it passes in the project's checkout and in CI. `signoff/pending` is empty. CI
(`make ci`) passed from a clean clone of c7f09e9 in 31 minutes: 8 passed, 0 failed.

Open items:

- Placed timing before the clock tree is -53.4 ps at the slow corner, against the -35 ps that
  placement was meant to reach; the paths are adder chains in the walker's line quotas and
  sizer. The routed design meets setup with 17.0 ps at sign-off, under the 20 ps kept for the kit update.
- The built design misses the review's harder cases, each printed by the bench as a recorded
  figure: back-to-back flat messages sustain 0.66 fields a cycle a lane (F4), strings beside a
  16-line root and a chased child move 9.6 bytes a cycle (F1), and the chase takes 12 to 182
  cycles when a window of null fields, a 1-cycle memory, a deep walk or the length pass's quota
  gets in the way (F2, F3). Nested messages run at 0.05 fields a cycle a lane. These are
  findings F1 to F4 of `doc/design_review.rst`.
- The kit-update ECO ran as a trial on the frozen database. Its own sign-off configuration
  (`signoff/laburnum_ser_eco.toml`) has not been run whole.


## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the CI run (bench, coverage and mutants, the wire-format cross-check, synthesis, the layout through routing, early sign-off, the floorplan and scan check, sign-off's layout and slack checks, equivalence of the last netlist with the RTL). It prints `N passed, N failed`. |
| `make synth` | Synthesis into `build/synth/laburnum_ser.v` |
| `make layout` | Floorplan, power grid, scan, placement, clock tree, routing, fill and GDS into `build/layout/` (one database per stage) |
| `make views` | Hand-off views under `build/views/`: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS and the pin order |
| `make eco-kit eco` | The kit update written outside the kit, then the ECO on the routed database, into `build/eco/` |
| `make signoff` | Rebuilds everything from a clean checkout and runs `signoff run signoff/laburnum_ser.toml` and the project's own checks |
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
