# Friedberg-PRE: LTE-M OTDOA positioning receiver

`otdoa_rx` measures the first-path time of arrival of one LTE-M cell for
OTDOA positioning. It takes resource elements from the modem's OFDM
demodulator, strips the PRS (or CRS) reference, equalizes and phase-stitches
up to eight 6-PRB hops, sums occasions coherently, evaluates a 256-bin delay
profile in two parallel lanes, and reports the first path with a sub-bin
fraction over AHB-Lite with an interrupt. It is one flat block in IHP SG13G2
with 12 SRAM macros, a 117.5 MHz core clock, a 60 MHz AHB clock and the
30.72 MHz demodulator clock.

**Release 1.2** carries change order M1 (an accepted START clears DONE,
ABORTED and START_IGNORED, and ID reads `0x4F54_0002`) in the RTL, with
faults F1 to F4 mended, and was released at commit `5db58c7` (the build
files of `b7c0eed`, signed off by run r30 with `SIGNOFF PASS` on both
revisions and `signoff run --release` passing on both). Its hop stitch is
release 1.1's, which moves the first path of a two-path channel (fault F5).

**This commit** mends F5: each hop is carried across its boundary by a
two-tap linear predictor (specification, section 4.5; `rtl/stitch_predictor.sv`).
The RTL passes the bench on every released case and on the fix cases, and
the function checks of both revisions (see Status). It is **not signed
off**: run r31 builds it from RTL and had not finished when these figures
were written (see Targets and results). Release 1.2 at `5db58c7` stays the
released design until a sign-off run of this RTL passes.

**Release 1.1** (commit `0385e8e`: the build files of `d089104` and the
recording run's figures) is the low-power design before it: the same block
pin for pin and outline for outline as release 1.0, at 19.03 mW in the
sign-off workload against the goal of 21.5 mW (21.39 mW with the SRAMs
counted by enable state), signed off by one `make signoff
SIGNOFF_FLAGS=--record` (run r27) and `signoff run --release` on both
revisions. **Release 1.0** (commit `86afd59`) stays buildable from its
commit.

Release 1.2 first existed as an all-metal fix of release 1.1's taped-out
base (change order M1 on five spare gates, run r28, never recorded or
released). The faults mended since need new base layers, so that route is
closed. Its scripts stay in the tree, outside the build and CI, and run at
commit `944c6af` (`git checkout 944c6af`, then `make signoff` there):
`flow/metal_eco.tcl`, `eco/m1_metal.tcl`, `eco/m1.patch`,
`eco/design_m1.json`, `eco/design_clip_m1.json`, `eco/otdoa_rx_1.1.sha256`,
`scripts/check_base_digest.sh`, `scripts/m1_mutants.py`,
`scripts/touched_paths.tcl`, `scripts/eco_picture.tcl`,
`signoff/otdoa_rx_m1.toml`, `signoff/otdoa_rx_clip_m1.toml`,
`tests/flow/metal_eco_test.sh`, `tests/flow/spare_report_test.sh` and
`tests/flow/touched_paths_test.sh`.
Release 1.1's own clip patches (`eco/clip.patch`, `eco/tb_clip.patch`) run
at `d089104`.

![routed otdoa_rx](runs/r30_record/final.png)

*Routed base revision of release 1.2 (run r30, north up): capture banks
along the south and north edges, the combiner row high in the east half of
the central band, the lanes and the combiner logic in the channel below
it.* The clip revision is `runs/r30_record/clip_final.png`. Release 1.1's
pictures are `runs/r27_record/final.png` and `clip_final.png`.

## Targets and results

This commit's RTL has layout figures from run r31 only
(`runs/r31_record/record.rst`, `runs/runs.rst`), which had not reached
sign-off: with a soft blockage in the demodulator gap (commit `9af0e0f`) at
12 threads, placement +0.127 ns, global route zero overflow and +0.026 ns
after its repair, detailed route zero violations, the ECO stage -0.056 ns
(hold -0.002 ns, extracted), the first and second of three finish passes +0.101 ns and +0.058 ns (hold +0.031 ns). The floorplan is at 58.67%
utilization in the frozen outline, against the specification's 52% (an
open item in `signoff/pending`: the stitch predictor's cells in the outline
frozen at RTL freeze); synthesis gives 80,874
cells (60,824 before). `runs/r31_record/finish_pass1.png` is the first
finish pass's layout.

Release 1.2's figures come from run r30 (`runs/r30_record/record.rst`):
one `make signoff SIGNOFF_FLAGS=--record` at `b7c0eed` (8 threads), with
both revisions' own checks. Release 1.1's come from run r27
(`runs/r27_record/record.rst`), one `make signoff` at `d089104`, and its
release runs. The block is flat, so its timing is its own.

| target | specification | release 1.1 base, r27 | release 1.1 clip, r27 | release 1.2 base, r30 | release 1.2 clip, r30 |
|---|---|---|---|---|---|
| `clk_core` setup, slow corner, OCV 5%, extracted | 8.51 ns, slack >= 0 | +0.169 ns | +0.051 ns | +0.367 ns | +0.129 ns |
| hold, every corner and mode | slack >= 0 | +0.016 ns | +0.016 ns | +0.020 ns (fast corner) | +0.021 ns (fast corner) |
| port registers of each clock | within 500 ps of the mean | worst 0.293 ns | worst 0.308 ns | worst 0.290 ns | worst 0.284 ns |
| clock pin slew, typical | 150 ps | 121 ps | 133 ps | 120 ps | 148 ps |
| core clock spread (own check) | 1.0 ns | 0.798 ns slow, 0.245 fast | 0.768 / 0.249 ns | 0.809 ns slow, 0.368 fast; 5.60 ns mean insertion | 0.803 ns slow, 0.364 fast |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's | met | met | met | met |
| power in the workload (locked goal) | at most 21.5 mW | 19.03 mW; 21.39 mW with the SRAMs by state | 19.10 / 21.46 mW | 18.74 mW; 21.10 mW with the SRAMs by state | 18.81 mW; 21.17 mW with the SRAMs by state |
| static IR drop | 3% per rail | 0.033% | 0.033% | 0.052% | 0.052% |
| die area, outline, pins (frozen against release 1.0) | 4,770,000 to 4,870,000 um2 | 4,806,618 um2, `frozen` passes | same | same, `frozen` passes | same; `frozen` passes against the base (`clock_tree` unchanged) |
| starting utilization, floorplan stage (`make check`; the flow's own ceiling 62%) | 52%; this commit's RTL: **58.67%, open** (runs r31 and r32; cause: the stitch predictor's cells in the outline frozen at RTL freeze) | not recorded | not recorded | 52.05% (measured on run r30's floorplan database) | same |
| ECO changes (own goal) | moved + resized base cells <= 400 | - | 52 | - | 46 (29 resized, 17 moved; 304 added) |
| profile throughput | profile cycles x lanes <= 147,456 | 73,728 x 2 | 73,728 x 2 | 73,728 x 2 | 73,728 x 2 |
| function | bench, gate simulation, 90% coverage, mutants | pass | pass | pass (98.9% lines, 97.6% branches, 29 of 30 and 19 of 20 mutants) | pass (99.0% lines, 97.6% branches, 28 of 30 and 19 of 20 mutants) |
| equivalence, structure, crossings | final = synthesized = RTL; crossings listed | pass | pass | pass | pass |
| routing, antenna, DRC, LVS | clean, no waiver | pass | pass | pass (DRC 4,420 s) | pass (DRC 5,268 s) |
| own checks | scan flush, four-state, floorplan, compare with release 1.0, unit and reset race benches, hand-off scaling | pass | pass | pass | pass (flush, four-state, compare with the base, combiner and register-file benches, spares, mutant proofs, hand-off scaling) |
| sign-off | one `make signoff`, then `signoff run --release` | PASS, 30 checks; release PASS, 31 | PASS, 30; release PASS, 31 | **PASS**, 30 checks; release PASS, 31 | **PASS**, 30 checks; release PASS, 31 |

## Status

Release 1.2 changes the RTL for change order M1 and for the faults below
(review table, section 7), each with a test that fails on release 1.1's
RTL or flow and passes on this commit's (`runs/r29_fixes/record.rst`,
section 3, for F1 to F4; `runs/r31_record/record.rst` for F5).

| fault | state | test |
|---|---|---|
| F1: a core reset while a result, an abort report or profile data crosses to `hclk` handed the register file zeros | mended: the core's results and profile read data have no reset | `tests/bench/reset_race_tb.sv` (`done_race`, `abort_race`, `profile_race`), an extra bench of both revisions |
| F2: at the reset THRESHOLD a sidelobe of a clean path was taken as the first path from five hops up | mended: the first path must also exceed an eighth of the strongest bin, so a first path more than 9.03 dB below it is no longer reported | `tests/fixes/sidelobe_5`, `sidelobe_8` (extra bench runs), `model/fault_cases.py --sweep 200` |
| F3: `dm_ready` stayed high for up to three `clk_dm` edges after `rst_core_n` was asserted | mended: a `clk_dm` copy of the core reset clears it at once | the released bench's first-edge check, `dm_ready` run of the reset race bench |
| F4: the slow and fast hand-off views carried nominal RC | mended: each corner's SPEF has sign-off's capacitance scaling, and its Liberty is written from it | `tests/flow/handoff_rc_test.sh`, `make handoff-rc` |
| F5: the hop stitch moved the first path of a two-path channel (bin 31 for 40 at eight hops; 160 of 200 two-path channels off by more than one bin) | mended in the RTL, not yet signed off: a two-tap linear predictor across each hop boundary, exact for one path and for two at any spacing without noise | `tests/fixes/stitch_8` (extra bench run of both revisions, `make stitch-case`: bin 40), `model/stitch_cases.py --statistics` (none of 200 two-path channels off at four and eight hops) |

The fifteen released cases keep their locked stimulus and registers; their
expected results are written again by the model with the new stitch (the
stitch is the only cause of any change), and the bench passes all of them
on both revisions. The equalizer now takes at most 3,927 core cycles for an
occasion (workload and the other cases of eight hops, `make
equalizer-cycles`) against the 4,608 of the interface specification, where
release 1.2 took 4,221.

Open:

- **Sign-off of this RTL.** Run r31 (`runs/r31_record/record.rst`) had not
  finished; until one `make signoff` and `signoff run --release` pass on
  both revisions, release 1.2 at `5db58c7` is the released design.
- **Two released cases miss with the new stitch** (review table W11):
  `clip_both` reports its first path at 16.36 bins for 17.4 (1.04 bins
  off, where one bin is asked), because its planted near-full-scale pilots
  pull its two-hop step by 15.6 degrees; `cell_change/a`'s peak bin
  reaches the power limit (PEAK 2^31) at its released POWER_SHIFT 20. Both
  stay in `model/test_model.py` as strict expected failures.
- **Mutant survivors without a proof or test**: besides mutant 1
  (`delay_lane.sv` line 288, listed since release 1.1) the new draw leaves
  survivors 3 (`cordic_vector.sv` line 101, a constant bit of the
  normalization), 97 (`stitch_predictor.sv` line 458, the phase reset in
  the logic of `moment_shift`) and 103 (`hop_equalizer.sv` line 705,
  `stitch_solve` without a reset) on both revisions. Both revisions still
  meet the mutant bars (base 28 of 30 and 17 of 20; clip 27 of 30 and 17 of
  20). Survivor 3 shows only where a vectored input is below about 2^3
  (the changed bit then moves the angle by a least significant bit); a
  case of a single path at six LSB (symbol correlation below 2^12) did not
  kill it in a trial. See the review table, W7.
- The figures that the interface specification gives for DONE after
  the last element (690 us), ABORT and the demodulator reset (0.5 us),
  START before the first element (2.5 us) and CORE_DOWN were taken from the
  change request and not measured here; the `dm_ready` figures were
  measured by the reset race bench.

Known weaknesses: the detector's level at an eighth of the strongest bin
keeps a first path more than 9.03 dB below the strongest bin from being
reported. Each finish pass of the base routes every signal net again, so
hold and load can move after the pass's own checks; `flow/eco_cap.tcl`
buffers drivers near their capacitance limit after the last pass. A clip round's repair counts no wire on the nets it
changes (EST-0027), so a round can land worse than it read. Hold margins
are thin: +20 ps at the fast corner on release 1.2's base. The sign-off
power check weighs each SRAM clock condition by the product of the
enables' duty cycles, and under-reports the SRAMs by about 2.36 mW; the
goal is met by both counts. The weaknesses of the algorithm and the tests
are listed in the review table, section 4.

## Use

The test command is `bash .ci/run`. It runs the model tests, the four-state
simulation, the proofs of the surviving mutants (`make mutant-proof`), the
test of the clip's best-round rule, the bench copies (`eco/apply.sh`), the
sign-off command's function checks (`signoff run signoff/otdoa_rx.toml
--only lock,design,bench,coverage,mutants`, with the reset race bench and
the first-path and stitch cases as extra benches), the clip revision's
bench, the register file's unit bench, the equalizer's cycles per occasion
(`tests/bench/run_equalizer_cycles.sh`), the hand-off scaling test, the
flow through detailed placement with its checks (`make ci`), `signoff run
--early` on the placed database and the floorplan check. It passed at
commit `a03eae9` (14 of 14 steps, 3,923 s of steps) in a fresh clone
beside the lock with an empty HOME; the commits after it change only the
README, the review table and run records.

| command | does |
|---|---|
| `make signoff` | both revisions from an empty build folder: the base from RTL and its views, then side by side `signoff-base` (the sign-off command beside `base-own-checks`, then the clock report) and `signoff-clip` (patched RTL and synthesis, the clip ECO on the base and its rounds, views, the sign-off command beside `clip-own-checks`, then the clock report); `SIGNOFF_FLAGS=--record` or `--release` and `SIGNOFF_JOBS` pass on |
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `groute`, `route`, `eco`, `finish` | one stage each, saved under `build/otdoa_rx/`; a stage reruns when its inputs' content changes; `finish` ends with the load split on drivers near a limit (`flow/eco_cap.tcl`) |
| `make handoff`, `clip-handoff` | GDS, LEF abstract, netlist, SDC, and SPEF and Liberty for each corner, in `build/otdoa_rx*/handoff/` |
| `make handoff-rc` | the three SPEFs' capacitance against sign-off's corner scaling (`scripts/check_handoff_rc.py`) |
| `make bench-copy` | the base's bench copy in `build/bench/` (`eco/apply.sh build/bench base`) |
| `make reset-race` | the reset race bench, a line for each run (`tests/bench/run_reset_race.sh`) |
| `make stitch-case` | the bench on `tests/fixes/stitch_8` (two equal paths at 40 and 100 bins, eight hops) |
| `make equalizer-cycles` | the bench with a cycle counter bound into the equalizer, on the cases of eight hops and the CRS case; fails an occasion over 4,608 core cycles (`tests/bench/run_equalizer_cycles.sh`) |
| `make regfile`, `clip-regfile` | the register file's unit bench on each revision |
| `make clip`, `clip-spares`, `clip-flush`, `clip-xstate`, `compare-base`, `clip-combiner` | the clip revision by ECO on the base's `6_final.odb`, in `build/otdoa_rx_clip/`, and its own checks |
| `make xstate`, `flush`, `check`, `eco-room`, `compare-start` | the base's own checks: four-state simulation, shift simulation through every chain, floorplan and scan targets, room for ECOs, macros and grid against release 1.0's floorplan |
| `make clock-report`, `clip-clock-report` | clock arrival spread per domain and utilization of the final database |
| `make mutant-proof` | SymbiYosys proofs that clip mutant 13, base mutant 104 and the combiner's inner clock gate held open change no output after a reset |
| `make power-report`, `sram-power`, `clock-estimate` | power of a sign-off run's workload by kind, unit, tree level and gate; SRAM power by enable state; clock tree power at the tree stage |
| `make power-sources` | IR-drop feed points for the sign-off configuration |
| `make ci` | the flow through scan stitching from an empty build folder, with the CI checks and the shift simulation |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model, with the released cases' THRESHOLD and POWER_SHIFT (`--m1`: only `eco/m1_cases/`) |
| `python3 model/fault_cases.py` | regenerates `tests/fixes/sidelobe_*` and `no_path`; `--sweep 200` counts clean paths reported off their delay (`--no-floor`: without the level at the strongest bin) |
| `python3 model/stitch_cases.py` | regenerates `tests/fixes/stitch_8`; `--statistics` counts one- and two-path channels whose first path is reported more than one bin off (`--snr` adds noise; `--stitch true` sets each hop's true phase) |

Release 1.2 is rebuilt by `make signoff` (8 threads; 4 h 51 min in run r30,
beside other runs, 2 h 39 min of it for the base's stages) in a
checkout of its commit beside the lock. Release 1.1 is rebuilt by `make
signoff` in a checkout of `d089104`, and release 1.0 by `git checkout
86afd59`, then `make signoff` as that commit's README says. The sign-off
lock now holds the power goal, the testbench and its cases, so `signoff
run` at `86afd59` fails `lock` beside the lock; release 1.0 was signed off
against the limits of its day.

The project needs the installed sign-off command `signoff`, Yosys (with
`read_slang`), SymbiYosys with yices, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with numpy and pytest, the IHP SG13G2 kit under
`$PDK_ROOT` and the ORFS ihp-sg13g2 platform under `$FLOW_HOME`, whose files
are read where they lie.

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `otdoa_rx.sv` is the top |
| `tb/` | the released top-level testbench and four-state testbench (locked) |
| `tests/bench/` | reset race testbench, the equalizer cycle counter and the runners of the extra benches |
| `model/` | reference model, case generators, model tests |
| `tests/cases/` | the released stimulus (locked) and the expected results the model writes for it |
| `tests/fixes/` | the first-path cases of faults F2 and F5 |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts by stage |
| `scripts/` | scan stitching and flush, CI checks, four-state simulation, clock and power reports, hand-off scaling check, feed points, start DEF, mutant proofs |
| `signoff/` | sign-off configurations, the locked limits, release 1.0's floorplan as the frozen start, and the pending list |
| `eco/` | the change orders: clip patches, ECO logic, M1 and bench patches, M1 sequences, unit benches; release 1.2's metal-fix files, which run at `944c6af` |
| `doc/` | specification, interface, integration notes, review table |
| `tests/flow/` | tests of the clip's best-round rule, the hand-off scaling, the clip ECO's clock-tree check and eco_cap's stop (these two on routed databases, outside CI), and (at `944c6af`) the metal ECO and spare report |
| `runs/` | run table, run records and layout pictures |
