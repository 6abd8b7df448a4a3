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

**Release 1.1**, the low-power revision, is **not made**. Its goal is at most
21.5 mW in the sign-off workload (release 1.0: 26.94 mW) with the same ports,
pins, pin order and outline. Run r23 (commit `7a76955`) rebuilt the base
revision with a sized clock tree and reads **23.98 mW**. Its sign-off run
passed every check but `goals` (power) and `record`, which stand in
`signoff/pending`, and ended `SIGNOFF OPEN otdoa_rx: 29 passed; open: goals, record`, DRC with the
kit's extra rules included. The clip revision was built by
ECO on that base up to its first repair round (setup -0.116 ns on the
overflow flags); its second round stops in the resizer, and it has no
sign-off run yet.

![routed otdoa_rx](runs/r23_low_power/final.png)

*Routed base revision of run r23 (north up): capture banks along the south
and north edges, the combiner row high in the east half of the central band,
the lanes and the combiner logic in the channel below it.* Release 1.0's
pictures are `runs/r17_clean_signoff/final.png` (base) and
`runs/r21_clean_record/final.png` (clip).

## Targets and results

Release 1.0's figures come from runs r17 (base) and r21 (clip), each one
uninterrupted `make signoff-base` or `make signoff-clip` from an empty
build folder, and their release runs. The low-power figures come from run
r23 at commit `7a76955` (`runs/r23_low_power/record.rst`): the base's
stages by `make finish`, `make handoff` and one sign-off run with every
check; the clip revision's as stated in its column. The block is flat, so
its timing is its own.

| target | specification | release 1.0 base, r17 | release 1.0 clip, r21 | low-power base, r23 | low-power clip, r23 |
|---|---|---|---|---|---|
| `clk_core` setup, slow corner, OCV 5%, extracted | 8.51 ns, slack >= 0 | +0.179 ns | +0.076 ns | +0.329 ns | -0.116 ns after round 1 (flow); round 2 stopped |
| hold, every corner and mode | slack >= 0 | +0.009 ns | +0.014 ns | +0.018 ns (slow), +0.035 ns (fast) | +0.040 ns (flow) |
| port registers of each clock | within 500 ps of the mean | worst 0.196 ns | worst 0.202 ns | worst 0.425 ns | not run |
| clock pin slew, typical | 150 ps | 90 ps | 91 ps | 126 ps | not run |
| core clock spread (own check) | 1.0 ns | 0.727 ns slow, 0.258 fast; 3.53 ns mean insertion | 0.699 / 0.240 ns | 0.818 ns slow, 0.323 fast; 4.09 ns mean insertion | not run |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's | met | met | met | not run |
| port budgets | dm 13.0 ns, AHB 8.3 / 9.2 ns, irq 9.2 ns | met | met | met | not run |
| power in the workload (locked goal) | at most 21.5 mW (release 1.1) | 26.94 mW | 27.02 mW | **23.98 mW, open** | not run |
| static IR drop | 3% per rail | 0.043% | 0.043% | 0.043% | not run |
| die area, outline, pins (frozen against release 1.0) | 4,770,000 to 4,870,000 um2 | 4,806,618 um2 | same | same; `frozen` passes | same by ECO |
| macros and grid against release 1.0 (own check) | unchanged | - | `compare-base` passes | `compare-start` passes | not run |
| ECO changes (own goal) | moved + resized base cells <= 400 | - | 48 | - | 40 in round 1 (flow's count) |
| profile throughput | profile cycles x lanes <= 147,456 | 73,728 x 2 | met | 73,728 x 2 | not run |
| function | bench, gate simulation, 90% coverage, mutants | pass | pass | pass (RTL unchanged) | not run |
| equivalence | final = synthesized = RTL | pass | pass | `equiv` and `rtl` pass | not run |
| crossings | every crossing listed | 10 of 10 | 11 of 11 | 10 of 10 | not run |
| routing, antenna, DRC, LVS | clean, no waiver | pass | pass | pass (DRC 4,718 s with the kit's extra rules) | not run |
| scan, four-state reset | full scan; no unknown control output | pass | pass | shift simulation and four-state simulation pass | not run |
| release | `signoff run --release` | PASS, 30 checks | PASS, 31 checks | not possible: `SIGNOFF OPEN` on goals and record | - |

The power of the workload splits as follows (sign-off power check, typical
corner; release 1.0 from run r22's rebuild of `86afd59`, which repeats r17's
26.94 mW; `make power-report` gives the full table).

| power (mW) | release 1.0 base | low-power base, r23 |
|---|---|---|
| clock buffers and gates | 10.40 | 7.46 |
| flops | 7.34 | 7.26 |
| data buffers and inverters | 2.00 | 2.04 |
| other logic | 3.88 | 3.90 |
| SRAMs | 3.33 | 3.33 |
| total | 26.94 | 23.98 |

## Status

The RTL is frozen at commit `bbef463` (two lanes, 60,784 standard cells and
7,384 flops after synthesis, 12 SRAM macros) and the low-power revision
changes none of it. An RTL change from here needs a reason from a report, a
review or a failing test, stated in its commit and in a run record.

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
  (`make power-report`), with release 1.0's baseline in run r22, and a
  clock power estimate at the tree stage with the workload's gate activity
  (`make clock-estimate`), which reads 10.32 mW on release 1.0's final
  database against sign-off's 10.40 mW.
- Clock tree (`flow/cts.tcl`): sibling leaves merged up to the fanout
  limit, leaf buffers and pad drivers sized to 0.18 ns of slew at the slow
  corner, a buf_8 trunk instead of buf_16; the capture writer, combiner and
  register file keep their leaves as built for the clip change. The finish
  stage sizes up a sized clock buffer whose loads are over 200 ps after
  routing. Clock power 10.40 to 7.46 mW.
- Repair buffers start at buf_2 (6,025 buf_1 in release 1.0); this cures the
  weak drivers but saves no power (data buffers 2.00 to 2.04 mW).
- Drop-in check: release 1.0's floorplan is committed as
  `signoff/start/otdoa_rx_1.0.def` (written by `scripts/write_start.tcl`);
  `[frozen]` in the base configuration keeps ports, pins, pin order and
  outline against it and passes in run r23; `make compare-start` compares
  macros, grid and supply pins with it and passes.
- Base mutant survivor 104 has a proof (`make mutant-proof`, review table
  W7), as clip mutant 13 has.

Open:

- **Power**: 23.98 mW against 21.5 mW on the base (`otdoa_rx:goals:power_mw`
  pending). 4.2 to 4.5 mW of the clock power is still in the cells above
  every gate (trunk 1.60 mW, tap trees, pads, gates), which switch in every
  cycle, and the lanes' 1,474 flops under `u_sweep`'s gate draw 4.7 mW while
  a sweep runs. The tree stage candidates are in run r23's record; moving
  balancing pads below their gate (candidate e8) saves about 0.3 mW more in
  the estimate and is not built. The goal needs a cheaper trunk and tap
  trees or finer gating in the lanes; only one attempt has been built, so
  the goal is not given up.
- **Record**: `runs/signoff.csv` still holds release 1.0's figures; the
  record rows stay pending until one clean `make signoff
  SIGNOFF_FLAGS=--record` of the final revision.
- **Clip revision on the low-power base**: the ECO stage and repair round 1
  ran (`make clip`, setup -0.116 ns on 5 endpoints, the overflow flags;
  release 1.0's round 1 read -0.088 ns). Round 2 stopped on signal 11 in the
  resizer's buffer removal; `flow/clip_last.tcl` now leaves buffer removal
  out, and a second round tried by hand on round 1's database then stopped
  with RSZ-0074 (no global-route tree for a net beside the ECO's cells),
  whose cause was not found. The clip revision's
  hand-off views, sign-off run, power figure and own checks were not run
  (`otdoa_rx_clip:goals:power_mw` keeps release 1.0's figure).
- `make signoff` as one command has not run on the low-power revision, and
  `signoff run --release` cannot pass while the power rows are open.
- The ECO puts new cells beside their connections, not in the reserved
  rooms, and uses no spare gate (run r16 lost 1.27 ns of setup in the
  rooms); the rooms and spares were not moved in this revision.
- The combiner unit bench (`eco/tb`) cannot be an extra bench of the
  sign-off configuration, which takes benches of the top only.
- The ECO count: the flow's report counts every new cell but fill
  (release 1.0: 286 added); the sign-off frozen check read 270 added, 20
  moved and 28 resized on the same database. On run r23's round-1 clip database, 16 of the 283 new cells are
  antenna diodes, the same as the difference between 286 and 270; the
  frozen check was not run there, so this reading is not confirmed.

Known weaknesses: release 1.0's base hold margin was +9 ps at the fast
corner; run r23 reads +18 ps at the slow corner and +35 ps at the fast
one, with one endpoint in each mode within 20 ps; the weaknesses of the algorithm and the tests
are listed in the review table, section 4.

## Use

The test command is `bash .ci/run`. It runs the model tests, the four-state
simulation, the proofs of the surviving mutants (`make mutant-proof`), the sign-off command's function checks (`signoff run signoff/otdoa_rx.toml --only
lock,design,bench,coverage,mutants`), the flow through detailed placement
with its checks (`make ci`), `signoff run --early` on the placed database and
the floorplan check. It takes about 17 minutes, and passed at commit `3cf0dd5`
from a fresh clone with an empty HOME (8 of 8 steps; that clone lay outside
the workspace, so `lock` was not applicable there), as it did at `86afd59`.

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
| `make mutant-proof` | SymbiYosys proofs that clip mutant 13 and base mutant 104 change no output after a reset, each with a change that must fail |
| `make power-report` | power of a sign-off run's workload by kind, unit, clock tree level and gate (`POWER_TABLE`, `POWER_DATABASE` point elsewhere) |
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
