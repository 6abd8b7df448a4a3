# Friedberg-PRE: LTE-M OTDOA positioning receiver

`otdoa_rx` measures the first-path time of arrival of one LTE-M cell for
OTDOA positioning. It takes resource elements from the modem's OFDM
demodulator, strips the PRS (or CRS) reference, equalizes and phase-stitches
up to eight 6-PRB hops, sums occasions coherently, evaluates a 256-bin delay
profile in two parallel lanes, and reports the first path with a sub-bin
fraction over AHB-Lite with an interrupt. It is one flat block in IHP SG13G2
with 12 SRAM macros, a 117.5 MHz core clock, a 60 MHz AHB clock and the
30.72 MHz demodulator clock.

The base revision is **signed off**: one uninterrupted `make signoff-base`
from an empty build folder (run r17, commit `9275e28`) built it to GDS and
ended `SIGNOFF PASS otdoa_rx: 29 passed`, every check in one run, DRC
included, with the project's own checks passing; `signoff run --release` on
that build ended `SIGNOFF PASS otdoa_rx: 30 passed`. The clip revision (the
change order by ECO on the base's routed database) passed `signoff run
--release` on run r19's database (`SIGNOFF PASS otdoa_rx_clip: 31
passed`), but not in one clean `make signoff`: run r18's recording run
ended `SIGNOFF OPEN` on -0.088 ns of setup at the two overflow flags, and a
second repair round, run by hand, met it (+0.076 ns, run r19).

**Release 1.0** is made at commit `3c59928`'s files: both configurations
passed `signoff run --release` (base on run r17's build of `9275e28`, whose
inputs are unchanged since; clip on run r19's database). What was not run as
one clean `make signoff` for the clip revision is listed under Status.

![routed otdoa_rx](runs/r17_clean_signoff/final.png)

*Routed base revision of run r17, equal to r15 (north up): capture banks along the south
and north edges, the combiner row high in the east half of the central band,
the lanes and the combiner logic in the channel below it.*

## Targets and results

Base figures come from run r17: one `make signoff-base SIGNOFF_FLAGS=--record`
from an empty build folder at commit `9275e28`, and its release run on the
same build (both `SIGNOFF PASS`); every figure equals run r15's. Clip
figures come from run r19: the clip revision's last repair in two rounds
(commit `52a254e`) on the ECO of run r18, sign-off checks as listed in its
record, and `signoff run --release` (run records in `runs/`). The block is
flat, so its timing is its own: no lower level shares its budgets.

| target | specification | base, r17 | clip revision, r19 |
|---|---|---|---|
| `clk_core` setup, slow corner, OCV 5%, extracted | 8.51 ns, slack >= 0 | +0.179 ns | +0.076 ns (r18, after one repair round: -0.088 ns) |
| hold, every corner and mode | slack >= 0 | +0.009 ns at the fast corner | +0.014 ns |
| port registers of each clock | within 500 ps of the mean | met, worst 0.196 ns | met, worst 0.202 ns |
| clock pin slew, typical | 150 ps | 90 ps | 91 ps |
| core clock spread (own check) | 1.0 ns | 0.727 ns slow, 0.258 ns fast; 3.53 ns mean insertion at slow | not run on the clip revision |
| slew, capacitance, fanout | Liberty's and the SDC's | met | met |
| buffer at each switching port | required by sign-off | met | met |
| port budgets | dm 13.0 ns, AHB 8.3 / 9.2 ns, irq 9.2 ns | met in both modes | met |
| standard cells | about 32,000 (limit 64,000) | 60,784 synthesized at `LANES` = 2 | 61,253 (patched synthesis); +286 cells by ECO |
| die area (locked goal) | 4,770,000 to 4,870,000 um2 | 4384.80 x 1096.20 um, 4,806,618 um2 | same outline (frozen) |
| ECO changes (own goal) | moved + resized base cells <= 400 | - | 48 (20 moved, 28 resized) |
| outline | 4:1, 52% starting utilization | 52.17% at the floorplan, 57.2% final | frozen |
| profile throughput | profile cycles x lanes <= 147,456 | 73,728 x 2 = 147,456 | met |
| function | bench, gate simulation, 90% coverage, mutants | 12 runs pass on RTL, synthesized and final netlists; coverage 98.7% lines, mutants 100% | 12 runs (7 clip cases) pass; coverage and mutants pass (one survivor, see Status) |
| equivalence | final netlist = synthesized netlist = RTL | equiv and rtl pass | equiv (against the patched synthesis) and rtl pass |
| frozen | ports, pins, order, outline, clock tree | - | pass; macros and grid equal the base's (`compare_base.tcl`) |
| clock-domain crossings | every crossing listed with its scheme | 10 of 10 pass | 11 of 11 pass, the clip toggles included |
| routing | Metal1 to Metal5, no violation | routing and antenna pass | routing and antenna pass |
| power, static IR drop | 3% per rail | 26.94 mW in the workload; 0.043% at the assumed chip straps | 27.02 mW (r18); IR passes |
| DRC, LVS | clean, no waiver | DRC (4,182 s, kit's extra rules included) and LVS pass, the kit's SRAMs as black boxes | DRC and LVS pass (r18, extra rules included, 4,338 s); the release run on r19 passes DRC and LVS (964 and 934 s) |
| scan | full scan, chains by domain | 8 chains, 7,384 flops, shift simulation passes | 8 chains, 7,399 flops, shift simulation passes on r19's database |
| four-state reset | no control output unknown after reset | passes, and fails without reset | passes, and fails without reset |
| release | `signoff run --release` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks (run r19) |

## Status

The RTL is frozen at commit `bbef463` (two lanes, 60,784 standard cells and
7,384 flops after synthesis, 12 SRAM macros). An RTL change from here needs
a reason from a report, a review or a failing test, stated in its commit
and in a run record. The core (4364.64 x 1073.52 um) follows from that
synthesis at 52% (`doc/integration.rst`, section 2.1).

Closed, base revision: specification and interface (`doc/`), review table,
bit-exact reference model, full RTL, testbench (12 runs), constraints for
`func` and `shift`, synthesis, floorplan, power grid, placement with port
buffers, scan stitching with bounded hops and scan-out ANDs at their
ports, clock trees with one gating level and a trunk along the central
band, global and detailed routing, the ECO stage, the finish stage's last
repair with antenna diodes, GDS, hand-off views (`doc/integration.rst`,
section 7), and every sign-off check (run r17: one uninterrupted `make
signoff-base` from an empty folder, and `signoff run --release`).

Clip revision: the change order is in `eco/` (RTL and bench patches, cases
from the model, the ECO logic `eco/clip_eco.sv`). `flow/clip_eco.tcl`
applies it to the base's routed database (splices, new cells beside their
connections, new flops on existing clock nets and in existing chains,
setup repair, routing, extraction), and `flow/clip_last.tcl` repairs the
last misses on the extracted parasitics in two rounds, each in a session of
its own. Run r18 found the cause of run r16's `scan_in` misses: the ECO
stage read its SDC before `::clock_tree_built`, so the port budgets ignored
the tree's latency and hold repair padded paths that had no miss. Run r18
ended `SIGNOFF OPEN otdoa_rx_clip: 29 passed; open: slack` (-0.088 ns on the
two overflow flags, DRC included) after one repair round; the second round
(run r19) reads +0.076 ns at sign-off. How run r19 was judged, and what was
not run again on its database, is in its record.

Open or not done for the clip revision:

- The ECO stage's own part ran before `flow/clip_last.tcl` was split off,
  and round 2 ran by hand on round 1's output in a folder of its own; the
  committed `make clip` runs both in sequence (round 1, rerun from the
  committed files, repeated run r18's -0.088 ns). No single `make signoff`
  from an empty folder has run both revisions with this flow.
- Run r19's database had the full sign-off run only as `--release`
  (`SIGNOFF PASS otdoa_rx_clip: 31 passed`, record 19 of 19); its DRC there skips the kit's extra rules (over 10,000
  cells), which passed on run r18's database.
- The hand-off views of the clip revision were built on run r19's database
  by `flow/handoff.tcl`, one session for each view, as `make clip-handoff`
  runs it, but not by `make` itself.
- Mutant 13 survives on the clip revision (`u_writer.u_clip_ack_receiver.delayed`
  inverted). No test can kill it: `make mutant-proof` proves with
  SymbiYosys that the changed receiver gives the same event pulses as the
  RTL's in every step after a reset, and sees a stuck change fail (review
  table, W10). The mutant check still lists it as a survivor.
- New cells are placed beside their connections rather than in the reserved
  rooms, and no spare gate was used; the combiner unit bench (`eco/tb`)
  cannot be an extra bench of the sign-off configuration, which takes
  benches of the top only.

Known weaknesses: the register file keeps 8 free clock pins for its 6 new
flops (`scripts/eco_room.tcl`, which no longer counts gated leaves); hold at sign-off is only +9 ps on the base; the
finish stage's `repair_design` inserts buf_1 cells; the weaknesses of the
algorithm and the tests are listed in the review table, section 4.

## Use

The test command is `bash .ci/run`. It runs the model tests, the four-state
simulation, the sign-off command's function checks (`signoff run signoff/otdoa_rx.toml --only
lock,design,bench,coverage,mutants`), the flow through detailed placement
with its checks (`make ci`), `signoff run --early` on the placed database and
the floorplan check. It takes about 20 minutes, and passed at commit `52a254e`
from a fresh clone with an empty HOME (7 steps).

| command | does |
|---|---|
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `groute`, `route`, `eco`, `finish` | one stage each, saved under `build/otdoa_rx/`; a stage reruns when its inputs' content changes |
| `make handoff` | GDS, LEF abstract, netlist, SDC, and SPEF and Liberty for each corner, in `build/otdoa_rx/handoff/` |
| `make signoff` | both revisions from an empty build folder: `signoff-base` (every stage, hand-off views, the sign-off command, own checks) and `signoff-clip` (patched RTL and synthesis, the ECO, views, sign-off, own checks); `SIGNOFF_FLAGS=--record` or `--release` and `SIGNOFF_JOBS` pass on |
| `make clip`, `clip-handoff` | the clip revision by ECO on the base's `6_final.odb`, in `build/otdoa_rx_clip/`, and its views |
| `make clip-flush`, `clip-xstate`, `compare-base`, `clip-combiner` | the clip revision's shift simulation, four-state simulation, macros and grid against the base, combiner unit bench |
| `make xstate` | four-state Icarus simulation: no control output unknown after reset |
| `make clock-report` | clock arrival spread per domain and utilization of the final database |
| `make eco-room` | free sites, spare gates and clock leaf fanout kept for the clip change |
| `make power-sources` | IR-drop feed points for the sign-off configuration |
| `make ci` | the flow through scan stitching from an empty build folder, with the CI checks and the shift simulation |
| `make check` | the stitched design against the floorplan and scan targets |
| `make flush` | shift simulation through every scan chain |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |
| `python3 model/otdoa_model.py tests/cases/workload --trace` | the model's intermediate values for one case |

The project needs the installed sign-off command `signoff`, Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest,
the IHP SG13G2 kit under `$PDK_ROOT` and the ORFS ihp-sg13g2 platform under
`$FLOW_HOME`, whose files are read where they lie.

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `otdoa_rx.sv` is the top |
| `tb/` | top-level testbench, four-state testbench |
| `model/` | reference model, case generator, model tests |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts by stage |
| `scripts/` | scan stitching and flush, CI checks, four-state simulation, clock report, feed points, twiddle table |
| `signoff/` | sign-off configurations of both revisions and the locked limits |
| `eco/` | the clip change order: patches, ECO logic, cell count, combiner unit bench |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and the layout picture |
