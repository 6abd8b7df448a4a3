# Friedberg-PRE: LTE-M OTDOA positioning receiver

`otdoa_rx` measures the first-path time of arrival of one LTE-M cell for
OTDOA positioning. It takes resource elements from the modem's OFDM
demodulator, strips the PRS (or CRS) reference, equalizes and phase-stitches
up to eight 6-PRB hops, sums occasions coherently, evaluates a 256-bin delay
profile in two parallel lanes, and reports the first path with a sub-bin
fraction over AHB-Lite with an interrupt. It is one flat block in IHP SG13G2
with 12 SRAM macros, a 117.5 MHz core clock, a 60 MHz AHB clock and the
30.72 MHz demodulator clock.

The design is **not signed off**. It is placed and has a clock tree;
routing, GDS and the full sign-off run are the next stage (see Status).

![placed otdoa_rx](runs/r03_lane_region/place.png)

*Placed design of run r03 (north up): capture banks along the south and north
edges, combiner banks in the east half of the central band, the lanes in the
channel below them.*

## Targets and results

Figures come from run r03 at commit `af5d254` unless noted; the run records
are in `runs/`.

| target | specification | measured | where |
|---|---|---|---|
| `clk_core` setup, slow corner, OCV 5% | 8.51 ns, slack >= 0 | -0.112 ns WNS at placement; -0.512 ns, TNS -13.5 ns after the clock tree (placement parasitics) | r03 |
| hold, slow and fast | slack >= 0 | +0.052 / -0.005 ns after the clock tree | r03 |
| core clock | registers on port paths within 500 ps of the mean | 1.32 ns spread, 6.7 ns insertion at the slow corner | r03 |
| port budgets | dm 13.0 ns, AHB 8.3 / 9.2 ns, irq 9.2 ns | constrained in both modes; `signoff --early` passes sdc, constrained, exceptions | CI |
| standard cells | about 32,000 (limit 64,000) | about 60,200 at `LANES` = 2 | r03 |
| outline | 4:1, 52% starting utilization | core 4334.40 x 1065.96 um, 52.6% at the floorplan, 56.2% placed | r03 |
| profile throughput | profile cycles x lanes <= 147,456 | 73,728 x 2 = 147,456 | bench `workload` |
| function | testbench, 90% coverage, mutants | 11 of 11 runs pass, coverage and mutants pass | `signoff --only` |
| scan | full scan, 8 chains | 8 chains stitched on the placed database, shift simulation passes | `scripts/scan_flush.sh` |
| routing | no overflow, Metal1 to Metal5 | global route of r03 did not converge (stopped after 37 overflow passes); not detailed-routed | r03 |
| static IR drop | 3% per rail | not measured | - |
| DRC, LVS, antennas | clean, no waiver | not run | - |

## Status

Closed: specification and interface (`doc/`), review table for R1 to R11
and the second review's cases, bit-exact reference model and test cases,
full RTL at two lanes, self-checking testbench (11 runs), constraints for
`func` and `shift`, synthesis with clock gates on `scan_en`, floorplan, power
grid, timing-driven placement (WNS -0.112 ns), scan stitching and flush, CI.

Open: the core clock tree's spread (nested clock gates) and the setup misses
after it, routing (the scripts stop at global route while setup is far off),
GDS, the full sign-off run and its pending list, static IR drop, DRC and LVS,
hand-off views, and the clip-handling ECO. The cell count is about twice the
plan's estimate, mostly in the equalizer and the lanes. Known weaknesses of
the algorithm and the tests are listed in the review table, section 4.

## Use

The test command is `bash .ci/run`. It runs the model tests, the sign-off
command's function checks (`signoff run signoff/otdoa_rx.toml --only
lock,design,bench,coverage,mutants`), the flow through detailed placement
with its checks (`make ci`), `signoff run --early` on the placed database and
the floorplan check. It takes about 20 minutes.

| command | does |
|---|---|
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `route`, `finish` | one stage each, saved under `build/otdoa_rx/`; a stage reruns when its inputs' content changes |
| `make ci` | the flow through scan stitching from an empty build folder, with the CI checks and the shift simulation |
| `make check` | the stitched design against the floorplan and scan targets |
| `make flush` | shift simulation through every scan chain |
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
