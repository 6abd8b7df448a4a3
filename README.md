# Friedberg-PRE: LTE-M OTDOA positioning receiver

`otdoa_rx` measures the first-path time of arrival of one LTE-M cell for
OTDOA positioning. It takes resource elements from the modem's OFDM
demodulator, strips the PRS (or CRS) reference, equalizes and phase-stitches
up to eight 6-PRB hops, sums occasions coherently, evaluates a 256-bin delay
profile in two parallel lanes, and reports the first path with a sub-bin
fraction over AHB-Lite with an interrupt. It is one flat block in IHP SG13G2
with 12 SRAM macros, a 117.5 MHz core clock, a 60 MHz AHB clock and the
30.72 MHz demodulator clock.

**Release 1.0** (commit `86afd59`) is the released design: both revisions
signed off (`SIGNOFF PASS`, base run r17, clip run r21, `signoff run
--release` on both).

**Release 1.1**, the low-power revision, is **not made**. Its goal is at
most 21.5 mW in the sign-off workload (release 1.0: 26.94 mW) with the same
ports, pins, pin order and outline. Run r25, the third attempt (RTL at
commit `8e20137`, flow at `f182325`), meets the goal on both revisions by
both counts: the base reads **19.03 mW** in the sign-off power check and
**21.39 mW** with the SRAMs counted by enable state (`make sram-power`),
the clip revision **19.10 mW** and **21.46 mW**. Neither revision is signed
off: the base misses hold by 25 ps on one port path (`scan_in[2]` to a scan
data input), and the clip revision misses setup by 0.115 ns on the
combiner's read-add-write path, where the clip's saturation lands. The
clip's DRC ran on its own afterwards and passed. No recording `make signoff` or `--release` run has
been made. Runs r23 and r24 were the first two attempts (24.42 and
21.77 mW by state).

![routed otdoa_rx](runs/r25_low_power_3/final.png)

*Routed base revision of run r25 (north up): capture banks along the south
and north edges, the combiner row high in the east half of the central band,
the lanes and the combiner logic in the channel below it.* Release 1.0's
pictures are `runs/r17_clean_signoff/final.png` (base) and
`runs/r21_clean_record/final.png` (clip).

## Targets and results

Release 1.0's figures come from runs r17 (base) and r21 (clip), each one
uninterrupted `make signoff-base` or `make signoff-clip` from an empty
build folder, and their release runs. The low-power figures come from run
r25 (`runs/r25_low_power_3/record.rst`): the base's stages by `make
finish` (its passes 2 and 3 by hand with the same commands), one `make
signoff-base` whose own checks partly ran by hand, and the clip revision by
`make clip`, its third round by hand, one sign-off run with every check
but `drc`, and `drc` alone. Runs r23 and r24 are in their records. The block is flat, so its
timing is its own.

| target | specification | release 1.0 base, r17 | release 1.0 clip, r21 | low-power base, r25 | low-power clip, r25 |
|---|---|---|---|---|---|
| `clk_core` setup, slow corner, OCV 5%, extracted | 8.51 ns, slack >= 0 | +0.179 ns | +0.076 ns | +0.186 ns | **-0.115 ns** (one path, open) |
| hold, every corner and mode | slack >= 0 | +0.009 ns | +0.014 ns | **-0.025 ns** fast, -0.017 typical, -0.006 slow (one port path, open) | +0.003 ns |
| port registers of each clock | within 500 ps of the mean | worst 0.196 ns | worst 0.202 ns | worst 0.287 ns | worst 0.309 ns |
| clock pin slew, typical | 150 ps | 90 ps | 91 ps | 122 ps | 148.5 ps |
| core clock spread (own check) | 1.0 ns | 0.727 ns slow, 0.258 fast; 3.53 ns mean insertion | 0.699 / 0.240 ns | 0.822 ns slow, 0.249 fast; 5.77 ns mean insertion | 0.778 ns slow, 0.249 fast |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's | met | met | met | met |
| port budgets | dm 13.0 ns, AHB 8.3 / 9.2 ns, irq 9.2 ns | met | met | met | met |
| power in the workload (locked goal) | at most 21.5 mW (release 1.1) | 26.94 mW | 27.02 mW | 19.03 mW by the check, 21.39 mW with the SRAMs by state | 19.10 mW, 21.46 mW by state |
| static IR drop | 3% per rail | 0.043% | 0.043% | 0.033% | 0.033% |
| die area, outline, pins (frozen against release 1.0) | 4,770,000 to 4,870,000 um2 | 4,806,618 um2 | same | same; `frozen` passes | same; `frozen` passes against the base |
| macros and grid against release 1.0 (own check) | unchanged | - | `compare-base` passes | `compare-start` passes | not run |
| ECO changes (own goal) | moved + resized base cells <= 400 | - | 48 | - | 64 (43 resized, 21 moved) |
| profile throughput | profile cycles x lanes <= 147,456 | 73,728 x 2 | met | 73,728 x 2 | 73,728 x 2 |
| function | bench, gate simulation, 90% coverage, mutants | pass | pass | pass | pass |
| equivalence | final = synthesized = RTL | pass | pass | `equiv` and `rtl` pass | `equiv` and `rtl` pass |
| crossings | every crossing listed | 10 of 10 | 11 of 11 | 10 of 10 | 11 of 11 |
| routing, antenna, DRC, LVS | clean, no waiver | pass | pass | pass (DRC 3,927 s with the kit's extra rules) | pass (DRC run alone, 4,245 s) |
| scan, four-state reset | full scan; no unknown control output | pass | pass | shift simulation and four-state simulation pass | shift simulation passes; four-state not run |
| release | `signoff run --release` | PASS, 30 checks | PASS, 31 checks | not possible: SIGNOFF FAIL on slack (and on a stale pending row, since removed) | not possible: SIGNOFF FAIL on slack |

The power of the workload splits as follows (sign-off power check, typical
corner; release 1.0 from run r22's rebuild of `86afd59`, which repeats r17's
26.94 mW; `make power-report` gives the full table).

| power (mW) | release 1.0 base | low-power base, r24 | low-power base, r25 | low-power clip, r25 |
|---|---|---|---|---|
| clock buffers and gates | 10.40 | 5.41 | 5.37 | 5.40 |
| flops | 7.34 | 6.87 | 6.51 | 6.54 |
| data buffers and inverters | 2.00 | 2.29 | 2.22 | 2.23 |
| other logic | 3.88 | 3.84 | 3.93 | 3.93 |
| SRAMs, by the sign-off check | 3.33 | 1.00 | 1.00 | 1.00 |
| total, by the sign-off check | 26.94 | 19.41 | 19.03 | 19.10 |
| SRAM clock edges by enable state (`make sram-power`) | - | 3.36 | 3.36 | 3.36 |
| total with the SRAMs by state | - | 21.77 | 21.39 | 21.46 |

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
  outline against it and passes in runs r23 to r25; `make compare-start`
  compares macros, grid and supply pins with it.
- Proofs of the surviving and expected mutants (`make mutant-proof`): base
  mutant 104 (review table W7, drawn as 103 in run r25) and clip mutant 13,
  as before, and the combiner's inner clock gate held open (review table
  P8). The lane change brings one equivalent survivor, listed without
  proof (review table P7).
- The finish stage runs up to three passes, each on the pass before and its
  own extraction, which mended run r24's two misses. Port paths keep 0.1 ns
  of hold there and in the clip's last rounds, committed after run r25's
  base was built.
- The clip ECO keeps scan pins on their registers, which mends run r24's
  broken chain, and its last repair has a third round that buffers slow
  drivers on failing paths.
- The ECO count: the flow counts every new cell but fill, the frozen check
  leaves antenna diodes out. On run r25's clip revision the flow's 323
  added cells are the frozen check's 300 plus 23 antenna diodes, which
  reconciles release 1.0's 286 against 270.

Open:

- **Base hold**: one port path misses hold at every corner, by 25 ps at the
  fast corner (`scan_in[2]` to `u_equalizer.u_rotate.point[4][6]/SCD`,
  pending). The finish stage read +0.057 ns there, because its input delay
  counted from another reference register than the sign-off report's. The
  0.1 ns port margin now in the finish stage takes that pin and three
  others on a copy of run r25's database, but that copy was not signed off.
- **Clip setup**: the clip revision misses setup by 0.115 ns from
  `u_combiner.select_bank[0]` to `result_overflow[1]` (pending). The
  saturation lands on the read-add-write path, whose stored-word select
  drives long wires with single-drive cells. Round 3 buffered the three
  slow drivers of round 2's paths, and its reroute put a fourth on the
  path; a fourth round, tried by hand and not kept, read -0.217 ns with a
  fifth. The clip's hand-off views, four-state simulation,
  `compare-base` and combiner unit bench were not run.
- **Power margin**: the clip revision is within the goal by 0.04 mW with
  the SRAMs counted by state. The sign-off check weighs each SRAM clock
  condition by the product of the enables' duty cycles, as if they were
  independent, and reads the combiner banks at 49 uW each where their
  reads come to 640 uW at the Liberty's energy; the project counts them by
  state. The clock tree of each build varies: run r25's came out 0.17 mW
  above the gates heavier than run r24's.
- **Record and release**: `runs/signoff.csv` still holds release 1.0's
  figures; the record rows stay pending until one clean `make signoff
  SIGNOFF_FLAGS=--record`. `make signoff` as one command has not run on the
  low-power revision, and `signoff run --release` cannot pass while rows
  are open.
- The ECO puts new cells beside their connections, not in the reserved
  rooms (29 of 229 in a room in run r25), and uses no spare gate; the rooms
  and spares were not moved in this revision.
- The combiner unit bench (`eco/tb`) cannot be an extra bench of the
  sign-off configuration, which takes benches of the top only.

Known weaknesses: hold margins are thin. Release 1.0's base read +9 ps at
the fast corner, run r24 -0.3 ps and run r25 -25 ps on a port path. The
finish stage's reroute of every signal net moves SRAM input hold by up to
0.19 ns, and its view of port paths differs from sign-off's by 0.08 ns. The
weaknesses of the algorithm and the tests are listed in the review table,
section 4.

## Use

The test command is `bash .ci/run`. It runs the model tests, the four-state
simulation, the proofs of the surviving mutants (`make mutant-proof`), the sign-off command's function checks (`signoff run signoff/otdoa_rx.toml --only
lock,design,bench,coverage,mutants`), the flow through detailed placement
with its checks (`make ci`), `signoff run --early` on the placed database and
the floorplan check. It takes about 17 minutes, and passed at commit `19e1d0f` (the last code
change of run r25) from a fresh clone with an empty HOME (8 of 8 steps;
that clone lay outside the workspace, so `lock` was not applicable there),
as it did at `6c46590`, `3cf0dd5` and `86afd59`.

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
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |
| `python3 model/otdoa_model.py tests/cases/workload --trace` | the model's intermediate values for one case |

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
| `signoff/` | sign-off configurations of both revisions, the locked limits and release 1.0's floorplan as the frozen start |
| `eco/` | the clip change order: patches, ECO logic, cell count, combiner unit bench |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and the layout picture |
