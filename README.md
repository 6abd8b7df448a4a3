# Friedberg-PRE: LTE-M OTDOA positioning receiver

`otdoa_rx` measures the first-path time of arrival of one LTE-M cell for
OTDOA positioning. It takes resource elements from the modem's OFDM
demodulator, strips the PRS (or CRS) reference, equalizes and phase-stitches
up to eight 6-PRB hops, sums occasions coherently, evaluates a 256-bin delay
profile in two parallel lanes, and reports the first path with a sub-bin
fraction over AHB-Lite with an interrupt. It is one flat block in IHP SG13G2
with 12 SRAM macros, a 117.5 MHz core clock, a 60 MHz AHB clock and the
30.72 MHz demodulator clock.

**Release 1.3** is this commit's design: release 1.2 with fault F5
mended. Each hop is carried across its boundary by a two-tap linear
predictor (specification, section 4.5; `rtl/stitch_predictor.sv`), so the
first path of a two-path channel no longer moves. Its layout is built from
commit `676604c` by run r32 (`runs/r32_record/record.rst`): one `make
signoff SIGNOFF_FLAGS=--record` from an empty build folder, in which the
base and clip revisions both passed sign-off (`SIGNOFF PASS`, 30 checks
each), and then `signoff run --release` (`SIGNOFF PASS`, 31 checks on each revision). The run's
own clock report failed on both revisions (see Status), so `make signoff`
ended with an error after both sign-off verdicts. The commits after
`676604c` change the floorplan check, a comment in the flow's settings, the
documents and the run records, not the RTL, the constraints or what the
flow builds. The floorplan is at 58.67% utilization against the
specification's 52%, an open item (see Targets and results).

**Release 1.2** (commit `5db58c7`: the build files of `b7c0eed`, signed off
by run r30 on both revisions) carries change order M1 (an accepted START
clears DONE, ABORTED and START_IGNORED, and ID reads `0x4F54_0002`) in the
RTL, with faults F1 to F4 mended; its hop stitch is release 1.1's, which
moves the first path of a two-path channel (F5). **Release 1.1** (commit
`0385e8e`: the build files of `d089104`, run r27) is the low-power design
before it, at 19.03 mW in the sign-off workload against the goal of
21.5 mW, and **release 1.0** (commit `86afd59`) the first. Each stays
buildable from its commit (see Use).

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

![routed otdoa_rx](runs/r32_record/final.png)

*Routed base revision of release 1.3 (run r32, north up): capture banks
along the south and north edges, the combiner row high in the east half of
the central band, the lanes, the equalizer with its stitch predictor and
the combiner logic in the band between them.* The clip revision is
`runs/r32_record/clip_final.png`. Release 1.2's pictures are
`runs/r30_record/final.png` and `clip_final.png`.

## Targets and results

Release 1.3's figures come from run r32 (`runs/r32_record/record.rst`):
one `make signoff SIGNOFF_FLAGS=--record` at `676604c` (12 threads), with
both revisions' own checks, and its release runs. Release 1.2's come from
run r30 (`runs/r30_record/record.rst`), and release 1.1's from run r27
(`runs/r27_record/record.rst`). The block is flat, so its timing is its
own.

| target | specification | release 1.2 base, r30 | release 1.2 clip, r30 | release 1.3 base, r32 | release 1.3 clip, r32 |
|---|---|---|---|---|---|
| `clk_core` setup, slow corner, OCV 5%, extracted | 8.51 ns, slack >= 0 | +0.367 ns | +0.129 ns | +0.039 ns | +0.023 ns |
| hold, every corner and mode | slack >= 0 | +0.020 ns (fast corner) | +0.021 ns (fast corner) | +0.033 ns (fast corner) | +0.027 ns (fast corner) |
| port registers of each clock | within 500 ps of the mean | worst 0.290 ns | worst 0.284 ns | worst 0.473 ns | worst 0.476 ns |
| clock pin slew, typical | 150 ps | 120 ps | 148 ps | 127 ps | 146 ps |
| core clock spread (own check) | 1.0 ns | 0.809 ns slow, 0.368 fast; 5.60 ns mean insertion | 0.803 ns slow, 0.364 fast | **1.687 ns slow, missed**; 0.604 fast; 5.98 ns mean insertion (70 descrambler registers late, see Open) | **1.709 ns slow, missed**; 0.612 fast (the same cause) |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's | met | met | met | met |
| power in the workload (locked goal) | at most 21.5 mW | 18.74 mW; 21.10 mW with the SRAMs by state | 18.81 mW; 21.17 mW with the SRAMs by state | 20.39 mW; **22.76 mW with the SRAMs by state, over the goal** (see Open) | 20.47 mW; **22.83 mW with the SRAMs by state, over the goal** |
| static IR drop | 3% per rail | 0.052% | 0.052% | 0.026% | 0.026% |
| die area, outline, pins (frozen against release 1.0) | 4,770,000 to 4,870,000 um2 | 4,806,618 um2, `frozen` passes | same; `frozen` passes against the base (`clock_tree` unchanged) | 4,806,618 um2, `frozen` passes | same; `frozen` passes against the base (`clock_tree` unchanged) |
| starting utilization, floorplan stage (`make check`; the flow's own ceiling is 62%) | 52% | 52.05% (measured on run r30's floorplan database) | same | **58.67%, open**: the stitch predictor's cells (synthesis 80,552 cells, 60,824 in release 1.2) in the outline frozen at RTL freeze | same |
| ECO changes (own goal) | moved + resized base cells <= 400 | - | 46 (29 resized, 17 moved; 304 added) | - | 68 (45 resized, 23 moved; 287 added) |
| profile throughput | profile cycles x lanes <= 147,456 | 73,728 x 2 | 73,728 x 2 | 73,728 x 2 | 73,728 x 2 |
| equalizer cycles per occasion (interface specification 5) | at most 4,608 | 4,221 | - (the same equalizer RTL, not run) | 3,927 (`make equalizer-cycles`, RTL) | - (the same equalizer RTL, not run) |
| function | bench, gate simulation, 90% coverage, mutants | pass (98.9% lines, 97.6% branches, 29 of 30 and 19 of 20 mutants) | pass (99.0% lines, 97.6% branches, 28 of 30 and 19 of 20 mutants) | pass (99.0% lines, 97.8% branches, 28 of 30 and 17 of 20 mutants) | pass (99.1% lines, 97.8% branches, 27 of 30 and 17 of 20 mutants) |
| equivalence, structure, crossings | final = synthesized = RTL; crossings listed | pass | pass | pass | pass |
| routing, antenna, DRC, LVS | clean, no waiver | pass (DRC 4,420 s) | pass (DRC 5,268 s) | pass (DRC 6,744 s) | pass (DRC 6,539 s) |
| own checks | scan flush, four-state, floorplan, compare with release 1.0, unit and reset race benches, hand-off scaling | pass | pass (flush, four-state, compare with the base, combiner and register-file benches, spares, mutant proofs, hand-off scaling) | pass but the clock spread (flush, four-state, floorplan with the utilization open, room for ECOs, compare with release 1.0, register-file and reset race benches, hand-off scaling) | pass but the clock spread (flush, four-state, compare with the base, combiner and register-file benches, spares, mutant proofs, hand-off scaling) |
| sign-off | one `make signoff`, then `signoff run --release` | **PASS**, 30 checks; release PASS, 31 | **PASS**, 30 checks; release PASS, 31 | **PASS**, 30 checks; release **PASS**, 31 | **PASS**, 30 checks; release **PASS**, 31 |

## Status

Releases 1.2 and 1.3 change the RTL for change order M1 and for the faults
below (review table, section 7), each with a test that fails on release
1.1's RTL or flow and passes on this commit's (`runs/r29_fixes/record.rst`,
section 3, for F1 to F4; `runs/r31_record/record.rst` for F5). All five
are laid out together in run r32.

| fault | state | test |
|---|---|---|
| F1: a core reset while a result, an abort report or profile data crosses to `hclk` handed the register file zeros | mended: the core's results and profile read data have no reset | `tests/bench/reset_race_tb.sv` (`done_race`, `abort_race`, `profile_race`), an extra bench of both revisions |
| F2: at the reset THRESHOLD a sidelobe of a clean path was taken as the first path from five hops up | mended: the first path must also exceed an eighth of the strongest bin, so a first path more than 9.03 dB below it is no longer reported | `tests/fixes/sidelobe_5`, `sidelobe_8` (extra bench runs), `model/fault_cases.py --sweep 200` |
| F3: `dm_ready` stayed high for up to three `clk_dm` edges after `rst_core_n` was asserted | mended: a `clk_dm` copy of the core reset clears it at once | the released bench's first-edge check, `dm_ready` run of the reset race bench |
| F4: the slow and fast hand-off views carried nominal RC | mended: each corner's SPEF has sign-off's capacitance scaling, and its Liberty is written from it | `tests/flow/handoff_rc_test.sh`, `make handoff-rc` |
| F5: the hop stitch moved the first path of a two-path channel (bin 31 for 40 at eight hops; 160 of 200 two-path channels off by more than one bin) | mended: a two-tap linear predictor across each hop boundary, exact for one path and for two at any spacing without noise | `tests/fixes/stitch_8` (extra bench run of both revisions, `make stitch-case`: bin 40), `model/stitch_cases.py --statistics` (none of 200 two-path channels off at four and eight hops) |

The fifteen released cases keep their locked stimulus and registers; their
expected results are written by the model with the predictor stitch (the
stitch is the only cause of any change), and the bench passes all of them
on both revisions. The equalizer takes at most 3,927 core cycles for an
occasion (workload and the other cases of eight hops, `make
equalizer-cycles`) against the 4,608 of the interface specification.

Open:

- **Starting utilization.** The floorplan is at 58.67% in the frozen
  outline against the specification's 52%: the stitch predictor adds about
  20,000 cells, and the outline was frozen at RTL freeze by the locked die
  area. `make check` (`scripts/check_floorplan.tcl`) holds the floorplan
  to 52% +- 0.3 and reports it open under the row
  `otdoa_rx*:floorplan:utilization` of `signoff/pending`; the flow's own
  ceiling of 62% is met.
- **Core clock spread (own check, `make clock-report`).** On release 1.3's
  base the registers of `clk_core` spread over 1.687 ns at the slow corner
  against the project's 1.0 ns (0.604 ns at the fast corner; the clip
  revision 1.709 ns and 0.612 ns), on the
  sign-off extraction (run r32, `runs/r32_record/clock_report.txt`): 70 of
  8,764 register clock pins, all in the descrambler behind its clock gate
  (`u_equalizer.u_descrambler.gated_clk`), arrive up to 1.35 ns after the
  mean of 5.98 ns. The cause is the descrambler's clock gate
  (`sg13g2_slgcp_1`), which sits 159 um below both the pad buffer that
  feeds it and the root buffer of its tree, and drives 0.203 pF with a
  1.27 ns slew and 0.99 ns of delay at the slow corner
  (`runs/r32_record/descrambler_clock_path.txt`). Moving the gate beside
  its root buffer needs a new layout run, which this commit does not
  have. Sign-off's `clocks` check (port
  registers within 500 ps of the mean: 0.473 ns) and every slack pass, but
  `make signoff` ends with an error, since the clock report is one of its
  own checks (the clip revision's sign-off ends 0.476 ns from the mean).
- **Power with the SRAMs counted by enable state.** Sign-off's power check
  reads 20.39 mW on release 1.3's base, within the goal of 21.5 mW;
  `make sram-power`, which counts each SRAM clock edge by its enable state
  where sign-off weighs it by the product of the enables' duty cycles,
  gives 22.76 mW, over the goal (clip revision 20.47 mW and 22.83 mW;
  release 1.2: 21.10 mW). The stitch
  predictor's logic is the difference (`runs/r32_record/sram_power_otdoa_rx.txt`).
- **Two released cases miss with the predictor stitch** (review table
  W11): `clip_both` reports its first path at 16.36 bins for 17.4 (1.04
  bins off, where one bin is asked), because its planted near-full-scale
  pilots pull its two-hop step by 15.6 degrees; `cell_change/a`'s peak bin
  reaches the power limit (PEAK 2^31) at its released POWER_SHIFT 20. Both
  stay in `model/test_model.py` as strict expected failures.
- **Three or more paths** are not predicted exactly by the two-tap stitch:
  without noise the model reports 24 of 200 three-path channels at eight
  hops and 27 of 200 at four more than one bin off (review table W13).
- **Mutant survivors without a proof or test**: besides mutant 1
  (`delay_lane.sv` line 288, listed since release 1.1) the draw leaves
  survivors 3 (`cordic_vector.sv` line 101, a constant bit of the
  normalization), 97 (`stitch_predictor.sv` line 458, `abort || clear`
  stuck at 0 in the logic of `moment_shift`) and 103 (`hop_equalizer.sv`
  line 705, `stitch_solve` without a reset) on both revisions (review
  table W12). Both revisions meet the mutant bars (run r32: base 28 of 30 and 17 of
  20; clip 27 of 30 and 17 of 20, with its survivor 13 proved by `make
  mutant-proof`, as is 104 on both).
- The figures that the interface specification gives for DONE after
  the last element (690 us), ABORT and the demodulator reset (0.5 us),
  START before the first element (2.5 us) and CORE_DOWN were taken from the
  change request and not measured here; the `dm_ready` figures were
  measured by the reset race bench.

Known weaknesses: the detector's level at an eighth of the strongest bin
keeps a first path more than 9.03 dB below the strongest bin from being
reported. Each finish pass of the base routes every signal net again, so
hold and load can move after the pass's own checks; `flow/eco_cap.tcl`
buffers drivers near their capacitance limit after the last pass. A clip
round's repair counts no wire on the nets it changes (EST-0027), so a
round can land worse than it read. Timing margins are thin on release
1.3's base: setup +0.039 ns, hold +0.033 ns, and the port registers 0.473
ns from the mean against 0.5 ns. The sign-off power check weighs each SRAM
clock condition by the product of the enables' duty cycles, and
under-reports the SRAMs by about 2.4 mW (see Open). The weaknesses of the
algorithm and the tests are listed in the review table, section 4.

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
--early` on the placed database and the floorplan check (which passes with
the utilization miss open, as listed). It passed at commit `127fd48` (14 of
14 steps, 3,436 s of steps) in a fresh clone beside the lock with an empty
HOME; the commits after it change only documents, run records and
`runs/signoff.csv`.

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

Release 1.3 is rebuilt by `make signoff` (12 threads; the base to GDS in 3 h 21 min in run
r32) in a checkout of its commit beside the lock. Release 1.2 is rebuilt
by `make signoff` in a checkout of `b7c0eed` (8 threads; 4 h 51 min in run
r30), release 1.1 in a checkout of `d089104`, and release 1.0 by `git
checkout 86afd59`, then `make signoff` as that commit's README says. The
sign-off lock now holds the power goal, the testbench and its cases, so
`signoff run` at `86afd59` fails `lock` beside the lock; release 1.0 was
signed off against the limits of its day.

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
