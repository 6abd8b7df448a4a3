# Friedberg-PRE: LTE-M OTDOA positioning receiver

`otdoa_rx` measures the first-path time of arrival of one LTE-M cell for
OTDOA positioning. It takes resource elements from the modem's OFDM
demodulator, strips the PRS (or CRS) reference, equalizes and phase-stitches
up to eight 6-PRB hops, sums occasions coherently, evaluates a 256-bin delay
profile in two parallel lanes, and reports the first path with a sub-bin
fraction over AHB-Lite with an interrupt. It is one flat block in IHP SG13G2
with 12 SRAM macros, a 117.5 MHz core clock, a 60 MHz AHB clock and the
30.72 MHz demodulator clock.

Both revisions are **signed off**. The base revision: one uninterrupted
`make signoff-base` from an empty build folder (run r17, commit `9275e28`)
built it to GDS and ended `SIGNOFF PASS otdoa_rx: 29 passed`, every check
in one run, DRC included, with the project's own checks passing; run r20
(commit `d38ffa9`, in a folder without the lock, so `lock` was not
applicable) repeated every figure. The clip revision (the change
order by ECO on the base's routed database): one uninterrupted `make
signoff-clip SIGNOFF_FLAGS=--record` from an empty build folder (run r21,
commit `86afd59`) built the base, the ECO and both repair rounds, the
hand-off views, and ended `SIGNOFF PASS otdoa_rx_clip: 30 passed`, DRC with
the kit's extra rules included, with the project's own checks passing.

**Release 1.0** is made at commit `86afd59`'s files (run r21, same clone):
`signoff run --release` ended `SIGNOFF PASS otdoa_rx: 30 passed` on the
base build and `SIGNOFF PASS otdoa_rx_clip: 31 passed` on the clip
database. Later commits change only the run records, documents, the
figures file (two clip figures renewed by run r21's recording run) and the
place of the `clip-clock-report` rule in the Makefile.

![routed otdoa_rx](runs/r17_clean_signoff/final.png)

*Routed base revision of run r17, equal to r15 (north up): capture banks along the south
and north edges, the combiner row high in the east half of the central band,
the lanes and the combiner logic in the channel below it.* The clip revision's picture, drawn the same way from run r21, is
`runs/r21_clean_record/final.png`.

## Targets and results

Base figures come from run r17: one `make signoff-base SIGNOFF_FLAGS=--record`
from an empty build folder at commit `9275e28` (every figure equals runs
r15 and r20), and its release (`SIGNOFF PASS`, 30 checks, run again in
run r21 at `86afd59`). Clip figures come from run r21: one `make
signoff-clip SIGNOFF_FLAGS=--record` from an empty build folder at commit
`86afd59`, and `signoff run --release` on its database (run records in
`runs/`). The block is flat, so its timing is its own: no lower level
shares its budgets.

| target | specification | base, r17 | clip revision, r21 |
|---|---|---|---|
| `clk_core` setup, slow corner, OCV 5%, extracted | 8.51 ns, slack >= 0 | +0.179 ns | +0.076 ns (after one repair round: -0.088 ns) |
| hold, every corner and mode | slack >= 0 | +0.009 ns at the fast corner | +0.014 ns |
| port registers of each clock | within 500 ps of the mean | met, worst 0.196 ns | met, worst 0.162 ns in `func`, 0.202 ns in `shift` |
| clock pin slew, typical | 150 ps | 90 ps | 91 ps |
| core clock spread (own check) | 1.0 ns | 0.727 ns slow, 0.258 ns fast; 3.53 ns mean insertion at slow | 0.699 ns slow, 0.240 ns fast; 3.53 ns mean insertion at slow |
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
| power, static IR drop | 3% per rail | 26.94 mW in the workload; 0.043% at the assumed chip straps | 27.02 mW in the workload; 0.043% |
| DRC, LVS | clean, no waiver | DRC (4,182 s, kit's extra rules included) and LVS pass, the kit's SRAMs as black boxes | DRC (4,499 s, extra rules included) and LVS pass |
| scan | full scan, chains by domain | 8 chains, 7,384 flops, shift simulation passes | 8 chains, 7,399 flops, shift simulation passes |
| four-state reset | no control output unknown after reset | passes, and fails without reset | passes, and fails without reset |
| release | `signoff run --release` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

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
(run r19, by hand) read +0.076 ns. Run r21 ran the committed flow, both
rounds included, as one `make signoff-clip` from an empty folder: the same
figures, `SIGNOFF PASS otdoa_rx_clip: 30 passed`, own checks passing, the
hand-off views written by `make clip-handoff` inside that run.

Closed, clip revision: patches, cases and model option, ECO stage and
repair rounds, hand-off views, the sign-off run with every check (run r21),
the own checks (shift through every chain, four-state reset, macros and
grid against the base, combiner unit bench, mutant proof, clock report),
and `signoff run --release`.

Open or not done:

- `make signoff` as one command (both halves in sequence, about 5.5 hours
  on this machine) has not been run; its halves have, each from an empty
  folder: `signoff-base` in runs r17 and r20, `signoff-clip` in run r21.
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
simulation, the proof of the surviving clip mutant (`make mutant-proof`), the sign-off command's function checks (`signoff run signoff/otdoa_rx.toml --only
lock,design,bench,coverage,mutants`), the flow through detailed placement
with its checks (`make ci`), `signoff run --early` on the placed database and
the floorplan check. It takes about 20 minutes, and passed at commits `86afd59` and `ac79b63`
from a fresh clone with an empty HOME (8 steps).

| command | does |
|---|---|
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `groute`, `route`, `eco`, `finish` | one stage each, saved under `build/otdoa_rx/`; a stage reruns when its inputs' content changes |
| `make handoff` | GDS, LEF abstract, netlist, SDC, and SPEF and Liberty for each corner, in `build/otdoa_rx/handoff/` |
| `make signoff` | both revisions from an empty build folder: `signoff-base` (every stage, hand-off views, the sign-off command, own checks) and `signoff-clip` (patched RTL and synthesis, the ECO, views, sign-off, own checks); `SIGNOFF_FLAGS=--record` or `--release` and `SIGNOFF_JOBS` pass on |
| `make clip`, `clip-handoff` | the clip revision by ECO on the base's `6_final.odb`, in `build/otdoa_rx_clip/`, and its views |
| `make clip-flush`, `clip-xstate`, `compare-base`, `clip-combiner` | the clip revision's shift simulation, four-state simulation, macros and grid against the base, combiner unit bench |
| `make xstate` | four-state Icarus simulation: no control output unknown after reset |
| `make clock-report` | clock arrival spread per domain and utilization of the final database |
| `make clip-clock-report` | the same for the clip revision, with its constraints |
| `make mutant-proof` | SymbiYosys proof that clip mutant 13 changes no output after a reset, and that a stuck change fails |
| `make eco-room` | free sites, spare gates and clock leaf fanout kept for the clip change |
| `make power-sources` | IR-drop feed points for the sign-off configuration |
| `make ci` | the flow through scan stitching from an empty build folder, with the CI checks and the shift simulation |
| `make check` | the stitched design against the floorplan and scan targets |
| `make flush` | shift simulation through every scan chain |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |
| `python3 model/otdoa_model.py tests/cases/workload --trace` | the model's intermediate values for one case |

The project needs the installed sign-off command `signoff`, Yosys (with
`read_slang`), SymbiYosys with yices, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest,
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
