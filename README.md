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
of the fifteenth whole sign-off run (commit d7aef20).
The ECO'd block looks the same at this scale (`doc/layout_eco.png`, `make eco-picture`).

## Status

The design on main is commit d7aef20 (later commits change documents only), and its figures come
from the fifteenth whole sign-off run: one `make signoff SIGNOFF='signoff run -j 8 --record'` in a
clean clone of d7aef20 beside the locked limits, with nothing run by hand. It rebuilt the frozen
database, signed it off with the project's own checks, wrote the kit update, ran the ECO, signed
off the ECO'd block with its own checks, and built and compared both sets of hand-off views, in
1 hour 58 minutes (`runs/signoff.rst`, fifteenth run).

**Neither configuration is signed off.** Each ends in SIGNOFF OPEN, the frozen block with 27 checks
passed and the ECO'd block with 28, open on the large-root string figure alone (16.718 bytes a
cycle against 31.7). Setup and hold are met on both blocks, and every own check of both blocks
passed.

Release 1.0 is commit 128cad7, and **it holds two faults** that the design on main fixes (see
*Weaknesses and notes*). The design on main is not declared a release, because `signoff run
--release` was not run on it, and its open goal would fail that run. The run records are
`runs/signoff.rst` (sign-off runs), `runs/eco.rst` (the ECOs), `runs/packer_move.rst`,
`runs/read_back_fix.rst`, `runs/large_root.rst`, and `runs/runs.csv` is the run table.

| Target (specification) | Frozen block | ECO'd block (updated kit) | Status |
|---|---|---|---|
| Core clock 1.45 GHz at SS, 0.63 V, 100 C, 20 ps setup uncertainty, 5% OCV | setup slack +43.3 ps at SS (TT +144.6, FF +198.2) | setup slack +3.3 ps at SS (TT +112.7, FF +165.2) | met |
| Hold, 8 ps uncertainty, at SS and FF | +20.7 ps (SS), +5.9 ps (FF) | +11.8 ps (SS), +0.9 ps (FF) on an AXI read data port register | met, thin margin on the ECO'd block |
| Fabric clock 500 MHz, asynchronous, 60 ps | timed in both modes; 122 crossings, checked for structure only | the same | met |
| Modes: functional and scan shift at 200 MHz | both timed at SS, TT, FF; shift setup +3,142 ps | shift setup +3,173 ps | met |
| Port budgets: 310 / 276 ps fabric, 242 ps transport, 1.0 ns AHB | all met; port registers within 17.2 ps of the mean (project's script: 16.7, 12.4, 11.6 ps at SS, TT, FF, window 30 ps) | all met; port registers within 19.4 ps (project's script: 17.7, 14.0, 12.1 ps) | met |
| Field rate at least 0.99 a lane | 0.9910 over the bodies of both flat types | the same bench | met, thin margin |
| Sustained field rate at least 0.99 a lane | 0.9984 over 12 back-to-back flat messages with 2-byte tags (1,226 cycles), 0.9992 over the first flat type | the same bench | met |
| String data at least 31.7 bytes a cycle | 31.711 | the same bench | met, thin margin |
| Strings beside a 16-line root and a chased child, at least 31.7 bytes a cycle | 16.718 | the same bench | **missed**, pending |
| Pointer chase at most 5 cycles without contention | deep chain and trees 4, later line 4, null window 4, 1-cycle memory 5 | the same bench | met |
| Chase in the length pass below a full quota | 25 cycles, a wait at the pass's quota of read-buffer lines (16-line parents, with the 32-cycle and with a 1-cycle memory) | the same bench | contention, as the specification counts it |
| Chase where the design waits by its own choice | deep walk 173 cycles (emit pass 124); read-back behind seven null candidates 22; a MESSAGE field behind 48 BOOL fields 20 (emit pass 10); the visit's bursts with a 1-cycle memory 10 in the emit pass; a pointer behind a window of eight absent candidates 11 (17 with a 1-cycle memory) | the same bench | **missed**, pending |
| Outline 4:1 strip from 56% starting utilization | die 371.52 x 92.88 um (34,507 um2), placed utilization 59.9% | outline, pins and macros unchanged (frozen check) | met |
| Pins by edge, pin order | all 924 signal pins on their edges, `doc/pin_order.txt` unchanged | ECO'd LEF and pin order equal the frozen ones | met |
| Signals on M1 to M7, M8 and M9 power only | no signal above M7 | the same | met |
| SLVT at most 32% of cells, no banned cell after the update | 22.3% (23,026 of 103,176); 28,065 instances that the update bans | 19.2% (21,120 of 110,286); no banned instance | met |
| Static IR drop at most 3% a rail | 2.61% (worse rail), with each macro at its Liberty power plus 2.5 mW | 2.62% | met, estimate |
| Power at the workload | 179.6 mW | 180.1 mW | recorded, estimate |
| Full scan, 16 chains | 16 chains of 171 to 1,378 flops, 20,833 flops, every chain shifts | chains unchanged (frozen logic), every chain shifts | met |
| Control outputs known after reset | none unknown from all X (four-state run of the RTL) | the same RTL | met |
| DRC, LVS, routing | 0 router violations; DRC passes on 76 of 380 windows, with 62,640 markers in 16 rules that stock blocks break too left unjudged; LVS passes by tracing metal to the cells' pins (the kit has no LVS deck, and no device is extracted); SRAMs as their LEF pins | the same, with 69,329 markers in 17 rules left unjudged | met as far as checked, estimate over the SRAMs |
| Antenna | the kit has no antenna rules, so nothing was judged | the same | not checked |
| Clock gating | 149 integrated clock gates; the probed testbench finds no gated clock pulse while its enable is low in functional mode | the same logic | met |
| Bench, gate simulation, coverage, mutants | bench and all 24 gate-level runs pass; 99.85% lines, 98.97% branches; 28 of 30 and 19 of 20 mutants caught | the same figures | met; three survivors, proved or argued equivalent (see below) |
| Frozen check of the ECO (ports, pins, pin order, outline, logic, clock tree) | the ECO's start | all six items kept, with the four clock gates that the ECO takes to LVT listed under `except` | met |

Every figure comes from the fifteenth run. Its bench log's chase run prints every chase figure of
the table, the emit pass's among them (deep walk 124, read-back 22, scout scan 10, visit bursts 10,
window 11 and 17). Figures of SRAM paths and of power rest on the SRAMs' typical-only views and are
estimates. The equivalence of the netlists with the RTL was compared with the scan inputs at 0 and
without the scan outputs, and 20 of 65,060 compare points on the frozen block and 21 on the ECO'd
block rest on random runs instead of a proof. `runs/signoff.csv` holds the fifteenth run's
recorded figures.

CI (`make ci`, `.ci/run` with an empty HOME) passed from a clean clone of commit f27cc27 (later
commits change documents only): 12 passed, 0 failed, in 11.1 minutes, with 28 of 30 and 19 of 20
mutants caught. Early sign-off on the
placed design (three cores) and the floorplan and scan check run beside the later layout steps,
and the function checks, with mutants, and the three property proofs run beside the whole build.
The layout checks take eight cores, so that their six timing runs go at once.

### Not signed off

- Strings beside a 16-line root with a chased child: 16.718 bytes a cycle against 31.7. The
  string's lines stream at a line a cycle, but its last beat waits for the fields after it, whose
  lines are read again after the string. Three different changes of the walker reached at best
  26.947 in the bench, and none closed its ECO within the floorplan target (`runs/large_root.rst`).
  The root, the child and the string need 76 of the read buffer's 64 lines, and every field of the
  case lies in one read-data bank, so the bound needs a change of the architecture.
- The chase misses the bound of 5 where the design waits by its own choice: the deep walk (173
  cycles), the read-back behind seven null candidates (22), a MESSAGE field behind 48 BOOL fields
  (20 cycles in the length pass, which waits for its walk, and 10 in the emit pass, which waits
  for the scout's scan of one descriptor block in three cycles), and the wait for a visit's last
  burst with a 1-cycle memory (10 in the emit pass), and a pointer behind a window of eight absent
  candidates, which is scanned only once they are decided and read back (11 cycles in both passes,
  17 with a 1-cycle memory). The chase run prints each of them, and none is bounded by a limit. They stand in `signoff/pending` under the project's own keys.
- Surviving mutants (two of 30 and one of 20 in both blocks in the fifteenth run), within the
  mutant check's bars. No test kills them:
  - the command port's clock-gate test enable, which the probed bench catches. The equivalence
    checker proved the command queue with it equal to the design as the walker sees the queue
    (data only while valid, scan off). `make prove-command` (run in CI) then proves that the
    walker's front never lets command data that was not valid reach a pass's start, and that
    each pass keeps every output known while its command holds data loaded during a reset, by
    PDR and k-induction with three controls failing. The mutant is therefore equivalent at the
    ports in functional mode, with only the clock activity changed; that the three proofs and
    the queue's result compose is argued, not proved by one run;
  - the `!chosen[walk_visit]` term of the early-root condition. The equivalence checker ended
    without an answer on it, but a property proof (`make prove-chosen`, run in CI) shows that no
    reachable state of the emit pass has a visit both chosen and decided, with scan off, so the
    term never changes the condition. Its control, which keeps the chosen flag when a visit is
    created anew, fails. The mutant is therefore proved equivalent in functional mode;
  - the output stream's first-beat ID, which the equivalence checker neither proved nor refuted.
    A property proof (`make prove-id`, run in CI) shows on the packer and output stream that every
    entry that is read holds the same ID in the design and the mutant, with scan off and the items
    at the packer's item stage assumed to come in message order. A second proof runs the output
    stream beside a copy that carries the mutant and shows `out_valid` equal in every cycle and
    `out_id` and the payload equal whenever `out_valid` is high; three controls fail. The mutant
    is therefore proved equivalent on every valid beat in functional mode, given the item order,
    which the probed testbench checks in all twelve runs and found no item out of order.
- Not checked: antennas (the kit has no rules), DRC outside the 76 sampled windows and in the 16
  rules (17 on the ECO'd block) that stock blocks break too, devices in LVS (the kit has no deck), the SRAMs' layouts.

### Weaknesses and notes

- The bench prints the throughput and chase figures and judges only the sustained field rate
  against its bound of 0.99; sign-off's goals check judges the rest. A mutant that only moves
  another figure passes the bench.
- The ECO'd block meets setup by 3.3 ps at SS and hold by 0.9 ps at FF on the updated kit. The
  ECO's own timing ends 2.1 ps short on two clock gate enables of the descriptor queue, which
  sign-off times with slack, and sign-off's extraction times some paths up to 3.3 ps slower than
  the ECO's, so the ECO keeps a setup aim of 5 ps. The frozen block keeps 43.3 ps at SS, and the
  update takes about 40 ps of it on the worst paths.
- Release 1.0 (128cad7) holds the read-back fault of design review row L3
  (`runs/read_back_fix.rst`), which can take string data for a pointer and end a message with a
  schema error, or read a wrong object where that data looks like a valid pointer, and the packer's
  lost cycle at a move of design review row P1 (`runs/packer_move.rst`). The design on main fixes
  both.
- A read-back that the scout loads into the read port in the cycle of a string release has no
  guard of its own. It is granted in the next cycle, before the extractor frees the line, because
  the release slot leaves the read-data banks free for a cycle. The corner-case run covers that
  order, and a copy of the RTL that holds such a read-back fails it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the CI run (bench, coverage and mutants, the wire-format cross-check, the three property proofs, synthesis, the layout through routing, early sign-off, the floorplan and scan check, sign-off's layout and slack checks, equivalence of the last netlist with the RTL). It prints `N passed, N failed`. |
| `make synth` | Synthesis into `build/synth/laburnum_ser.v` |
| `make layout` | Floorplan, power grid, scan, placement, clock tree, routing, fill and GDS into `build/layout/` (one database per stage) |
| `make views` | Hand-off views under `build/views/`: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS and the pin order |
| `make eco-kit eco` | The kit update written outside the kit, then the ECO on the routed database, into `build/eco/` |
| `make eco-views check-views-equal` | The ECO'd database's hand-off views, and the check that its LEF and pin order equal the frozen ones |
| `make picture`, `make eco-picture` | The layout pictures of the frozen and the ECO'd block |
| `make signoff` | Rebuilds everything from a clean checkout, runs `signoff run signoff/laburnum_ser.toml` and the project's own checks, then the kit update, the ECO, `signoff run signoff/laburnum_ser_eco.toml`, the ECO'd layout's own checks (`make eco-checks`: Vt mix and banned cells, floorplan, port skew, scan shift), and both sets of hand-off views with their comparison. After a change that moves the figures, `make signoff SIGNOFF='signoff run -j 8 --record'` renews `runs/signoff.csv`, which is then committed |
| `make sim` | The testbench in Verilator, all twelve runs |
| `make prove-chosen`, `make prove-id` | Property proofs that settle two surviving mutants, each with controls that must fail (`tests/formal/`, `tests/cases/mutants/README.rst`) |
| `make prove-command` | The command-data proofs of the third survivor, with controls that must fail (about 9 minutes on four processes) |
| `make own-checks` | The project's own checks: floorplan and scan targets, Vt mix, the probed testbench (lane windows, clock gates and the item order at the packer), port register skew, scan shift through every chain, four-state reset run |

`build/` is best made a link to a folder outside the checkout. Every result is
rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `laburnum_ser.sv` is the top |
| `models/` | Behavioral models of the four SRAM macros |
| `tb/` | Self-checking testbench and reference model |
| `tests/` | Wire-format cross-check, cases of the project's own checks (`tests/cases/`), property proofs (`tests/formal/`), probes of the probed testbench (`tests/probes/`) |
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
Verilator, Yosys with its SystemVerilog reader and SymbiYosys (`sby`, the property proofs),
KLayout, Python 3 with the `protobuf` package (the wire-format
cross-check; `.ci/run` installs it), and the ASAP7 platform of the installed flow
scripts (`$FLOW_HOME/platforms/asap7`).
