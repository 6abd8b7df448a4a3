# Friedberg-PRE: LTE-M OTDOA positioning receiver

`otdoa_rx` measures the first-path time of arrival of one LTE-M cell for
OTDOA positioning. It takes resource elements from the modem's OFDM
demodulator, strips the PRS (or CRS) reference, equalizes and phase-stitches
up to eight 6-PRB hops, sums occasions coherently, evaluates a 256-bin delay
profile in two parallel lanes, and reports the first path with a sub-bin
fraction over AHB-Lite with an interrupt. It is one flat block in IHP SG13G2
with 12 SRAM macros, a 117.5 MHz core clock, a 60 MHz AHB clock and the
30.72 MHz demodulator clock.

The design is **not signed off**. It is placed; clock tree, routing, GDS and
the full sign-off run are the next stage (see Status).

![placed otdoa_rx](runs/r02_two_lanes/place.png)

*Placed design of run r02 (north up): capture banks along the south and north
edges, combiner banks in the east half of the central band.*

## Targets and results

Figures come from commit `b6d9421` (RTL `8a0820d`) unless noted; the run
records are in `runs/`.

| target | specification | measured | where |
|---|---|---|---|
| `clk_core` setup, slow corner, OCV 5% | 8.51 ns, slack >= 0 | -0.385 ns WNS, -5.40 ns TNS at placement (no clock tree) | r02 |
| `hclk`, `clk_dm` setup | 16.667 ns, 32.552 ns | +2.9 ns, +16.1 ns at placement | r02 |
| hold, slow and fast | slack >= 0 | not repaired yet: -0.456 / -0.196 ns with ideal clocks (SRAM pins) | r02 |
| port budgets | dm 13.0 ns, AHB 8.3 / 9.2 ns, irq 9.2 ns | constrained in both modes; `signoff --early` passes sdc, constrained, exceptions | r02 |
| standard cells | about 32,000 (limit 64,000) | 60,230 at `LANES` = 2 | r02 |
| outline | 4:1, 52% starting utilization | core 4334.40 x 1065.96 um, 52.6% at the floorplan, 55.7% placed | r02 |
| profile throughput | profile cycles x lanes <= 147,456 | 73,728 x 2 = 147,456 | bench `workload` |
| function | testbench, 90% coverage, mutants | 11 of 11 runs pass, coverage and mutants pass | `signoff --only` |
| scan | full scan, 8 chains | 8 chains stitched on the placed database, shift simulation passes | `scripts/scan_flush.sh` |
| static IR drop | 3% per rail | not measured | - |
| DRC, LVS, antennas | clean, no waiver | not run | - |

## Status

Closed: specification and interface (`doc/`), review table for R1 to R11
and the second review's cases, bit-exact reference model and test cases,
full RTL at two lanes, self-checking testbench (11 runs), constraints for
`func` and `shift`, synthesis with clock gates on `scan_en`, floorplan, power
grid, timing-driven placement, scan stitching and flush, CI.

Open: clock tree with the early macro clock and hold repair, routing, GDS,
the full sign-off run and its pending list, static IR drop, DRC and LVS,
hand-off views, and the clip-handling ECO. The cell count is about twice the
plan's estimate, mostly in the equalizer and the lanes.

## Use

The test command is `bash .ci/run`. It runs the model tests, the sign-off
command's function checks (`signoff run signoff/otdoa_rx.toml --only
lock,design,bench,coverage,mutants`), the flow through detailed placement
with its checks (`make ci`), `signoff run --early` on the placed database and
the floorplan check. It takes about 20 minutes.

| command | does |
|---|---|
| `make synth`, `make floorplan`, `make place` | one stage each, saved under `build/otdoa_rx/`; a stage reruns when its inputs' content changes |
| `make ci` | the flow from an empty build folder, with the CI checks |
| `make check` | the placed design against the floorplan and scan targets |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |
| `python3 model/otdoa_model.py tests/cases/workload --trace` | the model's intermediate values for one case |

The project needs the installed sign-off command `signoff`, Yosys (with
`read_slang`), OpenROAD, Verilator, KLayout, Python 3 with numpy and pytest,
the IHP SG13G2 kit under `$PDK_ROOT` and the ORFS ihp-sg13g2 platform under
`$FLOW_HOME`, whose files are read where they lie.

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `otdoa_rx.sv` is the top |
| `tb/` | top-level testbench |
| `model/` | reference model, case generator, model tests |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts by stage |
| `scripts/` | scan stitching and flush, CI checks, twiddle table |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and the layout picture |
