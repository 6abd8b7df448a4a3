# Friedberg-PRE: LTE-M OTDOA positioning receiver

`otdoa_rx` measures the first-path time of arrival of one LTE-M cell for
OTDOA positioning. It takes resource elements from the modem's OFDM
demodulator, strips the PRS (or CRS) reference, equalizes and phase-stitches
up to eight 6-PRB hops, sums occasions coherently, evaluates a 256-bin delay
profile in two parallel lanes, and reports the first path with a sub-bin
fraction over AHB-Lite with an interrupt. It is one flat block in IHP SG13G2
with 12 SRAM macros, a 117.5 MHz core clock, a 60 MHz AHB clock and the
30.72 MHz demodulator clock.

The design is **not signed off**. It is routed and streamed to GDS, and the
full sign-off run passes every check except the electrical limits: a few
SRAM pins and one register output, and the ports, which have no buffers
(see Status and `signoff/pending`).

![routed otdoa_rx](runs/r09_second_pass/final.png)

*Routed design of run r09 (north up): capture banks along the south and north
edges, the combiner row high in the east half of the central band, the lanes
and the combiner logic in the channel below it.*

## Targets and results

Figures come from run r09, the flow of commit `60fceca` and the sign-off run
recorded in `runs/signoff.csv`, unless noted. The run records are in `runs/`.

| target | specification | measured | where |
|---|---|---|---|
| `clk_core` setup, slow corner, OCV 5%, extracted | 8.51 ns, slack >= 0 | +0.169 ns | r09 sign-off |
| hold, every corner and mode | slack >= 0 | +0.014 ns at the fast corner | r09 sign-off |
| port registers of each clock | within 500 ps of the mean | met for all three clocks | r09 sign-off |
| clock pin slew, typical | 150 ps | met | r09 sign-off |
| core clock spread (own check) | 1.0 ns | 1.38 ns at the slow corner, 5.6 ns mean insertion | r09, `scripts/clock_report.tcl` |
| slew, capacitance, fanout | Liberty's and the SDC's | 11 SRAM inputs over slew (worst 0.656 ns against 0.595 ns), 16 pins over capacitance (worst 372 fF against 300 fF) | r09 sign-off |
| buffer at each switching port | required by sign-off | 57 ports meet logic directly | r09 sign-off |
| port budgets | dm 13.0 ns, AHB 8.3 / 9.2 ns, irq 9.2 ns | met in both modes | r09 sign-off |
| standard cells | about 32,000 (limit 64,000) | 60,784 synthesized at `LANES` = 2 | r09 sign-off `size` |
| outline | 4:1, 52% starting utilization | die 4354.56 x 1088.64 um, 52.9% at the floorplan, 58.4% final | r09 |
| profile throughput | profile cycles x lanes <= 147,456 | 73,728 x 2 = 147,456 | r09 sign-off `goals` |
| function | bench, gate simulation, 90% coverage, mutants | 11 runs pass on RTL, synthesized and final netlists; coverage and mutants pass | r09 sign-off |
| equivalence | final netlist = synthesized netlist = RTL | equiv and rtl pass | r09 sign-off |
| clock-domain crossings | every crossing listed with its scheme | 9 of 9 items pass | r09 sign-off |
| routing | Metal1 to Metal5, no violation | 0 router markers, no overflow, antennas clean | r09 sign-off |
| power, static IR drop | 3% per rail | 27.3 mW in the workload; 0.05% VDD, 0.06% VSS at the assumed chip straps | r09 sign-off |
| DRC, LVS | clean, no waiver | DRC and LVS pass, with the kit's SRAMs as black boxes | r09 |
| scan | full scan, chains by domain | 8 chains, 7,384 flops, shift simulation passes | `make flush` |
| four-state reset | no control output unknown after reset | passes, and fails without reset | `make xstate` |

## Status

The RTL is ready to freeze at two lanes: 60,784 standard cells after
synthesis (7,384 flops) against the limit of 64,000, and 12 SRAM macros. At
52% starting utilization this gives a core of 4334.40 x 1065.96 um (52.9%
once snapped to rows and sites) and a die of 4354.56 x 1088.64 um, the
outline for the limits' die-area goal. The last RTL change (one capture-bank
mask register for each bank) came from global-route timing in run r08. The
items still open are fixed in the flow, not in the RTL.

Closed: specification and interface (`doc/`), review table, bit-exact
reference model, full RTL, testbench (11 runs), constraints for `func` and
`shift`, synthesis, floorplan, power grid, placement, scan stitching and
flush, clock trees, global and detailed routing, an ECO stage on the
routed database, GDS, hand-off views, and every sign-off check but one:
lock, design, size, structure, bench, coverage, mutants, gatesim, equiv,
rtl, crossings, placement, macros, grid, routing, antenna, power, ir, drc,
lvs, corners, parasitics, slack, clocks, constrained, exceptions, sdc and
goals.

Open, with one row each in `signoff/pending`:

- the electrical limits (electrical): 11 SRAM data inputs just over their
  slew limit, 16 pins over their capacitance limit, and 57 ports that meet
  logic with no buffer, because the flow inserts no port buffers;
- the core clock's register arrival spread of 1.38 ns against the
  project's 1.0 ns (own check), from unit and synthesis clock gates nested up
  to three deep.

Not started: the clip-handling ECO. Known weaknesses of the algorithm and
the tests are listed in the review table, section 4. The cell count is about
twice the plan's estimate, mostly in the equalizer and the lanes.

## Use

The test command is `bash .ci/run`. It runs the model tests, the four-state
simulation, the sign-off command's function checks (`signoff run signoff/otdoa_rx.toml --only
lock,design,bench,coverage,mutants`), the flow through detailed placement
with its checks (`make ci`), `signoff run --early` on the placed database and
the floorplan check. It takes about 20 minutes.

| command | does |
|---|---|
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `groute`, `route`, `eco`, `finish` | one stage each, saved under `build/otdoa_rx/`; a stage reruns when its inputs' content changes |
| `make handoff` | GDS, LEF abstract, netlist, SDC, and SPEF and Liberty for each corner, in `build/otdoa_rx/handoff/` |
| `make signoff` | every stage from an empty build folder, the hand-off views, the sign-off command and the project's own checks |
| `make xstate` | four-state Icarus simulation: no control output unknown after reset |
| `make clock-report` | clock arrival spread per domain and utilization of the final database |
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
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and the layout picture |
