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
ports, pins, pin order and outline. Run r24 (flow at commit `b048c33`)
rebuilt the base revision with a quieter clock tree and two RTL changes.
The sign-off power check reads **19.41 mW**, but it weighs the SRAM
enables as independent; with the SRAMs counted by enable state (`make
sram-power`) the base draws **21.77 mW**, 0.27 mW over the goal, which the
project therefore keeps open. Its sign-off run also missed two items
narrowly (hold by 0.3 ps on one scan data pin, 300.4 fF against 300 fF on
one register). The clip revision on this base stopped in its first repair
round, and no recording `make signoff` or `--release` run has been made.
Run r23 (commit `7a76955`) was the first attempt (23.98 mW by the check,
24.42 mW by state).

![routed otdoa_rx](runs/r24_low_power_2/final.png)

*Routed base revision of run r24 (north up): capture banks along the south
and north edges, the combiner row high in the east half of the central band,
the lanes and the combiner logic in the channel below it.* Release 1.0's
pictures are `runs/r17_clean_signoff/final.png` (base) and
`runs/r21_clean_record/final.png` (clip).

## Targets and results

Release 1.0's figures come from runs r17 (base) and r21 (clip), each one
uninterrupted `make signoff-base` or `make signoff-clip` from an empty
build folder, and their release runs. The low-power figures come from run
r24 with the flow at commit `b048c33` (`runs/r24_low_power_2/record.rst`):
the base's stages by `make finish`, `make handoff` and one sign-off run with
every check; the clip revision's from its flow log. Run r23's are in its
record. The block is flat, so
its timing is its own.

| target | specification | release 1.0 base, r17 | release 1.0 clip, r21 | low-power base, r24 | low-power clip, r24 |
|---|---|---|---|---|---|
| `clk_core` setup, slow corner, OCV 5%, extracted | 8.51 ns, slack >= 0 | +0.179 ns | +0.076 ns | +0.048 ns | -0.458 ns after round 1 (flow); stopped |
| hold, every corner and mode | slack >= 0 | +0.009 ns | +0.014 ns | **-0.3 ps** (fast, one scan data pin), +17.8 ps (slow) | +0.000 ns (flow) |
| port registers of each clock | within 500 ps of the mean | worst 0.196 ns | worst 0.202 ns | worst 0.223 ns | not run |
| clock pin slew, typical | 150 ps | 90 ps | 91 ps | 120 ps | not run |
| core clock spread (own check) | 1.0 ns | 0.727 ns slow, 0.258 fast; 3.53 ns mean insertion | 0.699 / 0.240 ns | 0.734 ns slow, 0.250 fast; 5.94 ns mean insertion | not run |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's | met | met | **300.4 fF** on one register against 300; the rest met | not run |
| port budgets | dm 13.0 ns, AHB 8.3 / 9.2 ns, irq 9.2 ns | met | met | met | not run |
| power in the workload (locked goal) | at most 21.5 mW (release 1.1) | 26.94 mW | 27.02 mW | 19.41 mW by the check; **21.77 mW with the SRAMs by state, open** | not run |
| static IR drop | 3% per rail | 0.043% | 0.043% | 0.032% | not run |
| die area, outline, pins (frozen against release 1.0) | 4,770,000 to 4,870,000 um2 | 4,806,618 um2 | same | same; `frozen` passes | not run |
| macros and grid against release 1.0 (own check) | unchanged | - | `compare-base` passes | `compare-start` passes | not run |
| ECO changes (own goal) | moved + resized base cells <= 400 | - | 48 | - | not counted (round 1 stopped) |
| profile throughput | profile cycles x lanes <= 147,456 | 73,728 x 2 | met | 73,728 x 2 | not run |
| function | bench, gate simulation, 90% coverage, mutants | pass | pass | pass; one new equivalent mutant survives (review P7) | not run |
| equivalence | final = synthesized = RTL | pass | pass | `equiv` and `rtl` pass | not run |
| crossings | every crossing listed | 10 of 10 | 11 of 11 | pass | not run |
| routing, antenna, DRC, LVS | clean, no waiver | pass | pass | pass (DRC 4,624 s with the kit's extra rules) | not run |
| scan, four-state reset | full scan; no unknown control output | pass | pass | shift simulation and four-state simulation pass | not run |
| release | `signoff run --release` | PASS, 30 checks | PASS, 31 checks | not possible: SIGNOFF FAIL on slack, electrical and goals (the last since mended) | - |

The power of the workload splits as follows (sign-off power check, typical
corner; release 1.0 from run r22's rebuild of `86afd59`, which repeats r17's
26.94 mW; `make power-report` gives the full table).

| power (mW) | release 1.0 base | low-power base, r23 | low-power base, r24 |
|---|---|---|---|
| clock buffers and gates | 10.40 | 7.46 | 5.41 |
| flops | 7.34 | 7.26 | 6.87 |
| data buffers and inverters | 2.00 | 2.04 | 2.29 |
| other logic | 3.88 | 3.90 | 3.84 |
| SRAMs, by the sign-off check | 3.33 | 3.33 | 1.00 |
| total, by the sign-off check | 26.94 | 23.98 | 19.41 |
| SRAM clock edges by enable state (`make sram-power`) | - | 3.77 | 3.36 |
| total with the SRAMs by state | - | 24.42 | 21.77 |

## Status

The RTL was frozen at commit `bbef463` for release 1.0. Release 1.1 changes
it twice, each for a figure of run r23's power report: the SRAM wrappers
hold `A_REN` low between accesses (`0ade993`), and the delay lanes lose the
register stage that copied the operand register (`d3e9eab`, 7,274 flops
against 7,384). Any further RTL change needs such a reason too.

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
  the clip change. Clock power 10.40 mW (release 1.0) to 5.41 mW (run r24).
- Drop-in check: release 1.0's floorplan is committed as
  `signoff/start/otdoa_rx_1.0.def` (written by `scripts/write_start.tcl`);
  `[frozen]` in the base configuration keeps ports, pins, pin order and
  outline against it and passes in runs r23 and r24; `make compare-start`
  compares macros, grid and supply pins with it.
- Base mutant survivor 104 has a proof (`make mutant-proof`, review table
  W7), as clip mutant 13 has. The lane change brings one new equivalent
  survivor, listed without proof (review table P7).
- The clip ECO's second repair round runs again without rebuffering when
  rebuffering stops on a global route (RSZ-0074); on run r23's round-1
  clip database it then ended at setup +0.046 ns, hold +0.048 ns, extracted.

Open:

- **Power**: the sign-off power check reads 19.41 mW for run r24's base,
  within 21.5 mW, but it weighs the SRAMs' clock energy by the product of
  their enables' duty cycles, as if they were independent, and so reads the
  three combiner banks at 49 uW each where their reads come to 640 uW at
  the Liberty's energy. Counted by enable state (`make sram-power`), the
  base draws **21.77 mW** and misses the goal by 0.27 mW (run r23: 24.42 mW
  by state, 23.98 mW by the check). The sign-off command refuses a pending
  row under a goal that passes, so the miss stands in `signoff/pending` as
  the project's own row `sram_power`. What is left: 5.4 mW of
  clock trees (2.8 mW above every gate), 6.9 mW of flops, of which the
  lanes' multiply-accumulate pipeline is the largest part, and 3.4 mW of
  SRAM reads and writes by state.
- **Run r24's sign-off misses** two items narrowly: hold at the fast corner
  by 0.3 ps on `u_bank_mux.south_data[50]/SCD`, and 300.4 fF on
  `u_equalizer.u_descrambler.product[7]/Q` against 300 fF. Both appeared in
  the finish stage's reroute of every signal net; they stand in
  `signoff/pending`.
- **Clip revision on the low-power base**: on run r24's base the ECO stage
  read -0.705 ns extracted and repair round 1 -0.458 ns; the round then
  stopped in its scan chain trace (`chain 1 does not end at
  scan_out_gate_1`). The cause: a hold cell of the new base fed both the
  scan data input after `u_combiner.result_word[25]` and a data load, and
  the ECO moved it behind the saturation logic with the data loads, which
  breaks the scan link. `flow/clip_eco.tcl` must keep such scan pins on the
  register's output; this is not done. Round 2, the hand-off views, the
  sign-off run, the power figure and the own checks of the clip revision
  were not run (`otdoa_rx_clip:goals:power_mw` keeps release 1.0's figure).
- **Record and release**: `runs/signoff.csv` still holds release 1.0's
  figures; the record rows stay pending until one clean `make signoff
  SIGNOFF_FLAGS=--record`. `make signoff` as one command has not run on the
  low-power revision, and `signoff run --release` cannot pass while rows
  are open.
- The ECO puts new cells beside their connections, not in the reserved
  rooms, and uses no spare gate (run r16 lost 1.27 ns of setup in the
  rooms); the rooms and spares were not moved in this revision.
- The combiner unit bench (`eco/tb`) cannot be an extra bench of the
  sign-off configuration, which takes benches of the top only.
- The ECO count: the flow's report counts every new cell but fill
  (release 1.0: 286 added); the sign-off frozen check read 270 added, 20
  moved and 28 resized on the same database. On run r23's round-1 clip
  database, 16 of the 283 new cells are antenna diodes, the same as the
  difference between 286 and 270; the frozen check was not run there, so
  this reading is not confirmed.

Known weaknesses: hold margins are thin. Release 1.0's base read +9 ps at
the fast corner, run r23 +18 ps, and run r24's finish stage ends at -0.000
ns on its own extraction, because its reroute of every signal net moves
SRAM input hold by up to 0.19 ns. The weaknesses of the algorithm and the
tests are listed in the review table, section 4.

## Use

The test command is `bash .ci/run`. It runs the model tests, the four-state
simulation, the proofs of the surviving mutants (`make mutant-proof`), the sign-off command's function checks (`signoff run signoff/otdoa_rx.toml --only
lock,design,bench,coverage,mutants`), the flow through detailed placement
with its checks (`make ci`), `signoff run --early` on the placed database and
the floorplan check. It takes about 17 minutes, and passed at commit `6c46590` (the last code
change of run r24) from a fresh clone with an empty HOME (8 of 8 steps;
that clone lay outside the workspace, so `lock` was not applicable there),
as it did at `3cf0dd5` and `86afd59`.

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
