# Friedberg-PRE: LTE-M OTDOA positioning receiver

`otdoa_rx` measures the first-path time of arrival of one LTE-M cell for
OTDOA positioning. It takes resource elements from the modem's OFDM
demodulator, strips the PRS (or CRS) reference, equalizes and phase-stitches
up to eight 6-PRB hops, sums occasions coherently, evaluates a 256-bin delay
profile in two parallel lanes, and reports the first path with a sub-bin
fraction over AHB-Lite with an interrupt. It is one flat block in IHP SG13G2
with 12 SRAM macros, a 117.5 MHz core clock, a 60 MHz AHB clock and the
30.72 MHz demodulator clock.

**Release 1.2** (change order M1: an accepted START clears DONE, ABORTED
and START_IGNORED, and ID reads `0x4F54_0002`) is built and tried but **not
yet released**. Its base revision `otdoa_rx_m1` is release 1.1's taped-out
base with new metal and vias only: five register-file spare gates and six
rewired pins, every cell, master, place and fill unchanged (`frozen`
with `base_layers` passes). Its clip revision `otdoa_rx_clip_m1` is the
clip change order by ECO on that base. Run r28 tried every stage and
check on the working build (`runs/r28_metal_fix/record.rst`); the
recording run, one `make signoff SIGNOFF_FLAGS=--record` from an empty
build folder (about 4.5 hours), and `signoff run --release` on both
revisions have not been made, so no release 1.2 exists yet.

**Release 1.1** (commit `0385e8e`: the build files of `d089104` and the
recording run's figures) is the released design: the
low-power revision, the same block pin for pin and outline for outline as
release 1.0, at **19.03 mW** in the sign-off workload (release 1.0: 26.94
mW) against the goal of 21.5 mW, and **21.39 mW** with the SRAMs counted
by enable state (`make sram-power`); the clip revision reads 19.10 and
21.46 mW. One `make signoff
SIGNOFF_FLAGS=--record` from an empty build folder, in a clean checkout of
commit `d089104` beside the lock with 8 threads (run r27), rebuilt both
revisions in 3 h 30 min and exited 0. It ended `SIGNOFF PASS otdoa_rx: 30
passed` and `SIGNOFF PASS otdoa_rx_clip: 30 passed`, and every own check of
both halves passed. `runs/signoff.csv` holds that run's figures, and
`signoff run --release` then passed on both builds (`SIGNOFF PASS
otdoa_rx: 31 passed`, `SIGNOFF PASS otdoa_rx_clip: 31 passed`).

**Release 1.0** (commit `86afd59`) stays buildable from its commit (see
Use): both revisions signed off (base run r17, clip run r21, `signoff run
--release` on both), at 26.94 and 27.02 mW.

![routed otdoa_rx](runs/r27_record/final.png)

*Routed base revision of release 1.1 (run r27, north up; the same layout as
run r26's): capture banks along the south and north edges, the combiner
row high in the east half of the central band, the lanes and the combiner
logic in the channel below it.* The clip revision is
`runs/r27_record/clip_final.png`. Release 1.2's trial pictures are
`runs/r28_metal_fix/m1_final.png` and `clip_m1_final.png`, and
`runs/r28_metal_fix/m1_spares.png` shows M1's 19 nets and five spares
beside the register file's reserved room (`scripts/eco_picture.tcl`,
signal routing hidden). Release 1.0's pictures are
`runs/r17_clean_signoff/final.png` (base) and
`runs/r21_clean_record/final.png` (clip).

## Targets and results

Release 1.0's figures come from runs r17 (base) and r21 (clip), each one
uninterrupted `make signoff-base` or `make signoff-clip` from an empty
build folder, and their release runs. Release 1.1's come from run r27
(`runs/r27_record/record.rst`), one `make signoff` at `d089104`, and its
release runs. Release 1.2's come from run r28 (`runs/r28_metal_fix/record.rst`),
trial sign-off runs at commit `b4f637f` on the working build, which holds
run r26's base (the same files as run r27's); they are not a recording run.
The block is flat, so its timing is its own.

| target | specification | release 1.0 base, r17 | release 1.0 clip, r21 | release 1.1 base, r27 | release 1.1 clip, r27 | release 1.2 base `otdoa_rx_m1`, r28 trial | release 1.2 clip `otdoa_rx_clip_m1`, r28 trial |
|---|---|---|---|---|---|---|---|
| `clk_core` setup, slow corner, OCV 5%, extracted | 8.51 ns, slack >= 0 | +0.179 ns | +0.076 ns | +0.169 ns | +0.051 ns | +0.169 ns | +0.078 ns |
| hold, every corner and mode | slack >= 0 | +0.009 ns | +0.014 ns | +0.016 ns (one endpoint within 20 ps) | +0.016 ns (one endpoint within 20 ps) | +0.016 ns | +0.015 ns |
| port registers of each clock | within 500 ps of the mean | worst 0.196 ns | worst 0.202 ns | worst 0.293 ns | worst 0.308 ns | worst 0.293 ns | worst 0.309 ns |
| clock pin slew, typical | 150 ps | 90 ps | 91 ps | 121 ps | 133 ps | 121 ps | 132 ps |
| core clock spread (own check) | 1.0 ns | 0.727 ns slow, 0.258 fast; 3.53 ns mean insertion | 0.699 / 0.240 ns | 0.798 ns slow, 0.245 fast; 5.77 ns mean insertion | 0.768 ns slow, 0.249 fast | 0.798 ns slow, 0.246 fast | 0.769 ns slow, 0.249 fast |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's | met | met | met | met | met | met |
| port budgets | dm 13.0 ns, AHB 8.3 / 9.2 ns, irq 9.2 ns | met | met | met | met | met (ID and STATUS reads included) | met |
| power in the workload (locked goal since 1.1) | at most 21.5 mW | 26.94 mW | 27.02 mW | 19.03 mW by the check, 21.39 mW with the SRAMs by state | 19.10 mW by the check, 21.46 mW with the SRAMs by state | 19.03 mW by the check, 21.39 mW with the SRAMs by state | 19.10 mW by the check, 21.47 mW with the SRAMs by state |
| static IR drop | 3% per rail | 0.043% | 0.043% | 0.033% | 0.033% | 0.033% | 0.033% |
| die area, outline, pins (frozen against release 1.0) | 4,770,000 to 4,870,000 um2 | 4,806,618 um2 | same | same; `frozen` passes | same; `frozen` passes against the base | same; `frozen` keeps base layers, ports, pins, outline and clock tree against release 1.1 | same; `frozen` passes against `otdoa_rx_m1` |
| macros and grid against release 1.0 (own check) | unchanged | - | `compare-base` passes | `compare-start` passes | `compare-base` passes | `m1-compare-start` passes | `compare-base` passes against `otdoa_rx_m1` |
| ECO changes (own goal) | moved + resized base cells <= 400 | - | 48 | - | 52 (36 resized, 16 moved; 329 added, 3 removed) | 0 cells added, removed, moved or resized; 5 spares and 6 pins rewired | 42 (28 resized, 14 moved; 319 added, 3 removed) |
| profile throughput | profile cycles x lanes <= 147,456 | 73,728 x 2 | met | 73,728 x 2 | 73,728 x 2 | 73,728 x 2 | 73,728 x 2 |
| function | bench, gate simulation, 90% coverage, mutants | pass | pass | pass | pass | pass; 17 of 17 mutants of the M1 lines killed (`make m1-mutants`) | pass |
| equivalence | final = synthesized = RTL | pass | pass | pass | pass | pass, against the M1 RTL | pass, against the M1 and clip RTL |
| structure | no undriven pin, crossings listed | pass, 10 of 10 crossings | pass, 11 of 11 | pass, 10 of 10 | pass, 11 of 11 | pass, 10 of 10 | pass, 11 of 11 |
| routing, antenna, DRC, LVS | clean, no waiver | pass | pass | pass (DRC 3,558 s with the kit's extra rules) | pass (DRC 3,979 s) | pass (DRC 3,614 s) | pass (DRC 3,777 s) |
| scan, four-state reset | full scan; no unknown control output | pass | pass | pass | pass | pass | pass |
| sign-off | one `make signoff`, then `signoff run --release` | PASS, 30 checks; release PASS, 30 | PASS, 30; release PASS, 31 | PASS, 30 checks; release PASS, 31 | PASS, 30 checks; release PASS, 31 | OPEN, 30 passed, only the pending record row open; no recording or release run yet | OPEN, 30 passed, only the pending record row open; no recording or release run yet |

The power of the workload splits as follows (sign-off power check, typical
corner; release 1.0 from run r22's rebuild of `86afd59`, which repeats r17's
26.94 mW; `make power-report` gives the full table).

| power (mW) | release 1.0 base | release 1.1 base, r27 | release 1.1 clip, r27 | release 1.2 base, r28 trial | release 1.2 clip, r28 trial |
|---|---|---|---|---|---|
| clock buffers and gates | 10.40 | 5.37 | 5.39 | 5.37 | 5.39 |
| flops | 7.34 | 6.51 | 6.54 | 6.51 | 6.54 |
| data buffers and inverters | 2.00 | 2.22 | 2.23 | 2.22 | 2.23 |
| other logic | 3.88 | 3.93 | 3.94 | 3.93 | 3.94 |
| SRAMs, by the sign-off check | 3.33 | 1.00 | 1.00 | 1.00 | 1.00 |
| total, by the sign-off check | 26.94 | 19.03 | 19.10 | 19.03 | 19.10 |
| SRAM clock edges by enable state (`make sram-power`) | - | 3.36 | 3.36 | 3.36 | 3.36 |
| total with the SRAMs by state | - | 21.39 | 21.46 | 21.39 | 21.47 |

## Status

The RTL was frozen at commit `bbef463` for release 1.0. Release 1.1 changes
it three times, each for a figure of a power report: the SRAM wrappers hold
`A_REN` low between accesses (`0ade993`, run r23), the delay lanes lose the
register stage that copied the operand register (`d3e9eab`, run r23, 7,274
flops against 7,384), and the combiner's registers other than the banks'
read path move behind an inner clock gate that stays shut while the sweep
reads (`8e20137`, run r24: 203 registers and 0.451 mW of tree clocked 42.6%
of the workload, 39.8% of it for the sweep). Any further RTL change needs
such a reason too.

Closed for release 1.0, base revision: specification and interface
(`doc/`), review table, bit-exact reference model, full RTL, testbench (12
runs), constraints for `func` and `shift`, synthesis, floorplan, power grid,
placement with port buffers, scan stitching, clock trees with one gating
level and a trunk along the central band, routing, the ECO stage, the
finish stage, GDS, hand-off views (`doc/integration.rst`, section 7), and
every sign-off check. Clip revision: patches, cases and model option, ECO
stage and repair rounds, hand-off views, sign-off and `--release`.

Done for release 1.1:

- The sign-off lock now holds the power goal (21.5 mW), the testbench and
  its cases; they are copied unchanged into `signoff/` and `tb/`.
- Power report of a sign-off run by kind, unit, clock tree level and gate
  (`make power-report`, release 1.0's baseline in run r22), a clock power
  estimate at the tree stage with the workload's gate activity (`make
  clock-estimate`), and the SRAM power by enable state (`make sram-power`).
- Clock tree (`flow/cts.tcl`): sibling leaves merged up to the fanout
  limit; leaves, gate leaves, far-sink buffers and pad drivers sized to
  0.18 ns of slew; inner buffers above the gates at buf_4 where the slew
  allows; late branches fed by one trunk stage; pads below a gate whose
  enable has slack, and delay cells in pad chains; a buf_4 trunk. The
  capture writer, combiner and register file keep their leaves as built for
  the clip change. Clock power 10.40 mW (release 1.0) to 5.37 mW (run r25).
- Drop-in check: release 1.0's floorplan is committed as
  `signoff/start/otdoa_rx_1.0.def` (written by `scripts/write_start.tcl`);
  `[frozen]` in the base configuration keeps ports, pins, pin order and
  outline against it and passes in runs r23 to r27; `make compare-start`
  compares macros, grid and supply pins with it.
- Proofs of the surviving and expected mutants (`make mutant-proof`): base
  mutant 104 (review table W7, drawn as 103 in run r25) and clip mutant 13,
  as before, and the combiner's inner clock gate held open (review table
  P8). The lane change brings one equivalent survivor, listed without
  proof (review table P7).
- The finish stage runs up to three passes, each on the pass before and its
  own extraction, which mended run r24's two misses. Port paths keep 0.1 ns
  of hold there and in the clip's last rounds (run r25's base miss), every
  pass keeps 20 ps of hold, and the combiner's result registers keep 0.3 ns
  more setup margin than the rest (run r26).
- The clip ECO keeps scan pins on their registers, which mends run r24's
  broken chain. Its placement repair gives the combiner's result registers
  0.8 ns more setup margin, since placement parasitics read 1.06 ns too
  optimistic on the saturation's path in run r25. Its last rounds
  (`flow/clip_rounds.sh`) buffer slow drivers on failing paths and keep the
  best round; `tests/flow/clip_rounds_test.sh` tests that rule.
- The clip's ECO stage and rounds route only the nets they touched
  (`flow/eco_route.tcl`, commit `36f8dcb`); every other wire stays as the
  base routed it. Before, each step routed the whole block again and moved
  paths it had not touched (run r26b: -0.041 ns). The stage and rounds now
  take 25 minutes and print the same figures at 6 and 8 threads.
- `make signoff` runs the base's checks and the clip revision side by side
  once the base is routed, and each revision's own checks beside its
  sign-off run: the recording run took 3 h 30 min.
- The ECO count: the flow counts every new cell but fill, the frozen check
  leaves antenna diodes out. On run r25's clip revision the flow's 323
  added cells are the frozen check's 300 plus 23 antenna diodes, which
  reconciles release 1.0's 286 against 270.

Done for release 1.2 (run r28, tried on the working build; not recorded):

- Change order M1 as an all-metal ECO (`flow/metal_eco.tcl`, patch
  `eco/m1_metal.tcl`) on release 1.1's routed base, after the rebuilt base
  is compared with run r27's DEF digest (`eco/otdoa_rx_1.1.sha256`). It
  takes an `inv_2`, three `mux2_1` and an `a21oi_1` of the register file,
  routes 19 nets, and changes no cell; it stops on a missing spare, a spare
  out of reach, a changed cell or an antenna violation that a jumper can't
  clear (`tests/flow/metal_eco_test.sh`, 8 cases).
- The M1 RTL (`eco/m1.patch`) and bench, the clip patches rebased on it,
  the model's `m1` and `clip_m1` revisions with a register-file model, two
  M1 sequences (`eco/m1_cases`, from the model), the interface
  specification's section 7, and the mutants of the M1 lines
  (`scripts/m1_mutants.py`).
- A spare is free only while its inputs sit on its own tie net and its
  output has no net (`flow/spares.tcl`), in the clip ECO and in the spare
  report (`scripts/spare_report.tcl`, `tests/flow/spare_report_test.sh`).
  The clip revision on `otdoa_rx_m1` keeps M1's five spares with their
  pins and meets timing after one round (+0.078 ns).
- Integration notes, section 9 (metal-only changes); review rows E1 to E3.

Open:

- **Release 1.2 is not released**: its recording run and `--release` on
  both revisions are still to be made. The record rows of both revisions
  stood in `signoff/pending` through run r28, and the list was then
  emptied, so that the recording run builds a commit with nothing pending. Until that run has committed `runs/signoff.csv`, a
  sign-off run of either release 1.2 revision fails on `record` alone.
- **Power margin**: the clip revision is within the goal by 0.04 mW with
  the SRAMs counted by state (21.46 mW; release 1.2's trial 21.47 mW, 0.03
  mW). The sign-off check weighs each
  SRAM clock condition by the product of the enables' duty cycles, as if
  they were independent, and reads the combiner banks at 49 uW each where
  their reads come to 640 uW at the Liberty's energy; the project counts
  them by state. The goal is met by both counts.
- The ECO puts new cells beside their connections, not in the reserved
  rooms (29 of 229 in a room in runs r25 to r27), and uses 2 spare gates;
  the rooms and spares were not moved in this revision.
- The combiner unit bench (`eco/tb`) cannot be an extra bench of the
  sign-off configuration, which takes benches of the top only.

Release 1.2's weaknesses: `eco/m1_metal.tcl` names nets of release 1.1's
synthesis (such as `_050626_`, the START decode), which hold only for the
base that the digest check admits. The metal ECO's jumper step has run
only on a test net that no jumper can mend; no case had a violation that a
jumper cleared. The priority of an event over the START clear in the same
cycle can't be reached from the ports, so only the register file's unit
bench and the model test it. Each M1 spare lies 59 to 92 um from its pins,
within the stage's 100 um reach, and the clip ECO's 50 um reach is measured
to a new cell's place, so one of its spares drives a load 248 um away.

Known weaknesses: each finish pass of the base routes every signal net
again, which moved hold by about 30 ps in runs r25 and r26; the margins of
the finish stage (20 ps of hold, 0.1 ns on port paths, 0.3 ns of setup at
the combiner's result registers) absorb that, they do not remove it.
Routing only the touched nets, as the clip now does, was not tried on the
base. A clip round's repair counts no wire on the nets it changes
(EST-0027), so a round can land worse than it read (run r27, round 1:
-0.093 to -0.154 ns); the best-round rule keeps the best. Hold margins are
thin: release 1.0's base read +9 ps at the fast corner, release 1.1's +16
ps on both revisions (one base endpoint within 20 ps). The weaknesses of
the algorithm and the tests are listed in the review table, section 4.

## Use

The test command is `bash .ci/run`. It runs the model tests, the four-state
simulation, the proofs of the surviving mutants (`make mutant-proof`), the
test of the clip's best-round rule (`tests/flow/clip_rounds_test.sh`), the
sign-off command's function checks (`signoff run signoff/otdoa_rx.toml
--only lock,design,bench,coverage,mutants`), the design and bench checks of
release 1.2's two patched copies, the flow through detailed placement with
its checks (`make ci`), `signoff run --early` on the placed database and the
floorplan check. It takes about 20 minutes, and passed at commit `1397e02`
from a fresh clone with an empty HOME (12 of 12 steps, 1,145 s; that clone
lay outside the workspace, so `lock` was not applicable there), as it did at
`d089104` (the build of release 1.1), `a2b819f`, `19e1d0f`, `6c46590`,
`3cf0dd5` and `86afd59`. The tests of the metal ECO, the spare report and
the M1 mutants need a routed base or take longer, and run beside the
sign-off runs (`m1-own-checks`) or by hand.

| command | does |
|---|---|
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `groute`, `route`, `eco`, `finish` | one stage each, saved under `build/otdoa_rx/`; a stage reruns when its inputs' content changes |
| `make handoff` | GDS, LEF abstract, netlist, SDC, and SPEF and Liberty for each corner, in `build/otdoa_rx/handoff/` |
| `make signoff` | release 1.2 from an empty build folder: release 1.1's base, `otdoa_rx_m1` and its views, then side by side `signoff-m1` (the sign-off command beside `m1-own-checks`, then the clock report) and `signoff-clip-m1` (patched RTL and synthesis, the clip ECO on `otdoa_rx_m1` and its rounds, views, the sign-off command beside `clip-own-checks`, then the clock report); `SIGNOFF_FLAGS=--record` or `--release` and `SIGNOFF_JOBS` pass on |
| `make signoff-1.1` | release 1.1's two revisions the same way (`signoff-base`, `signoff-clip`) |
| `make m1`, `m1-handoff` | change order M1 by the metal ECO on the base's `6_final.odb`, in `build/otdoa_rx_m1/`, with the patched RTL's synthesis, and its views |
| `make m1-paths`, `m1-flush`, `m1-xstate`, `m1-compare-start`, `m1-spares`, `m1-mutants`, `m1-clock-report` | `otdoa_rx_m1`'s own checks: slack through every touched net in both modes, shift simulation, four-state simulation, macros and grid against release 1.0, spare reports of the base and of M1, mutants of the M1 lines, clock report |
| `make clip`, `clip-handoff` | the clip revision by ECO on the base's `6_final.odb`, in `build/otdoa_rx_clip/`, and its views; with `CLIP_REVISION=clip_m1`, on `otdoa_rx_m1`'s, in `build/otdoa_rx_clip_m1/` |
| `make clip-spares` | the clip revision's spare report, each spare that its base used kept with its pins |
| `make clip-flush`, `clip-xstate`, `compare-base`, `clip-combiner` | the clip revision's shift simulation, four-state simulation, macros and grid against the base, combiner unit bench |
| `make xstate` | four-state Icarus simulation: no control output unknown after reset |
| `make clock-report` | clock arrival spread per domain and utilization of the final database |
| `make clip-clock-report` | the same for the clip revision, with its constraints |
| `make mutant-proof` | SymbiYosys proofs that clip mutant 13, base mutant 104 (the hop equalizer's start match) and the combiner's inner clock gate held open change no output after a reset, each with a change that must fail |
| `make power-report` | power of a sign-off run's workload by kind, unit, clock tree level and gate (`POWER_TABLE`, `POWER_DATABASE` point elsewhere) |
| `make sram-power` | SRAM clock energy of a sign-off run by enable state, beside the sign-off check's figure |
| `make clock-estimate` | clock tree power of `4_cts.odb` with the gate activity of an earlier sign-off workload (`ACTIVITY=.../activity/activity.tcl`) |
| `make compare-start` | macros, grid and supply pins of the final database against release 1.0's floorplan (`signoff/start/otdoa_rx_1.0.def`) |
| `make eco-room` | free sites, spare gates and clock leaf fanout kept for the clip change |
| `make power-sources` | IR-drop feed points for the sign-off configuration |
| `make ci` | the flow through scan stitching from an empty build folder, with the CI checks and the shift simulation |
| `make check` | the stitched design against the floorplan and scan targets |
| `make flush` | shift simulation through every scan chain |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model (`--m1`: only `eco/m1_cases/`) |
| `tests/flow/metal_eco_test.sh`, `tests/flow/spare_report_test.sh`, `tests/flow/touched_paths_test.sh` | the metal ECO and the base digest on bad inputs, the spare report, and the touched-path report, on the builds in `build/` |
| `python3 model/otdoa_model.py tests/cases/workload --trace` | the model's intermediate values for one case |

Release 1.2 will be recorded by `make signoff SIGNOFF_FLAGS=--record` (8
threads, about 4.5 hours) from an empty build folder. Release 1.1 is rebuilt
by `make signoff` (about 3.5 hours) in a checkout of its commit beside the
lock; the build files of its commit equal those of `d089104`, at which run
r27 built it. `make signoff-1.1` at a later commit builds release 1.1's two
revisions with that commit's scripts. With the spare rule, `make clip` on
run r26's base wrote a clip revision with the same DEF and database (MD5) as
before it (run r28); the whole `make signoff-1.1` has not been run.

Release 1.0 is rebuilt from its commit: `git checkout 86afd59`, then `make
signoff` as that commit's README says. The sign-off lock now holds the power
goal of 21.5 mW, the testbench and its cases, so `signoff run` at that
commit fails `lock` in a checkout beside the lock, because its limits file
lacks the goal; release 1.0 was signed off against the limits of its day.
`signoff/start/otdoa_rx_1.0.def` was written from that commit's
`2_2_pdn.odb` by `scripts/write_start.tcl`, which is run from a later
checkout with `DATABASE`, `OUT` and `ORIGIN` set.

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
| `scripts/` | scan stitching and flush, CI checks, four-state simulation, clock report, power report and clock power estimate, feed points, start DEF, mutant proofs, twiddle table |
| `signoff/` | sign-off configurations of the four revisions, the locked limits and release 1.0's floorplan as the frozen start |
| `eco/` | the change orders: clip patches, ECO logic, cell count, combiner unit bench; M1 patches, metal patch, cases and release 1.1's base digest |
| `doc/` | specification, interface, integration notes, review table |
| `tests/flow/` | tests of the clip's best-round rule, the metal ECO and the spare report |
| `runs/` | run table, run records and the layout picture |
