=====================================================
Run 15: make signoff from a clean checkout, SIGNOFF PASS
=====================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone beside the
main checkout, with an empty build folder, at the flow's 8 threads, from
15:40 UTC, at commit ``99c1e13``. That commit puts each scan-out AND at its
port beside the port buffer (run r14's ``scan_out_gate_4/X`` at 305.8 fF).
Every stage from synthesis through the ECO stage ran once, from the empty
folder, on files that did not change afterwards.

The first sign-off run (r15a) was stopped during ``drc`` after two checks
had failed:

.. code-block:: text

    FAIL  antenna      0 of 1 items passed, 132 s
            fail nets: 1 nets break an antenna rule: _042876_ on Metal4 at _095216_/A2 (ratio 211.86, at most 200.00)
    FAIL  electrical   17 of 19 items passed, 261 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_control.run_cell_id[6]/Q 315.8 fF (at most 300)

Both came from the finish stage's reroute after its last repair: the
reroute left one antenna violation that ``repair_antennas`` did not clear
(``finish_antennas.txt``), and ``u_control.run_cell_id[6]/Q``, a _1 flop
driving 320 um of wire to two loads, had been judged under the 15% margin
on the ECO stage's wires before the reroute. Commit ``acc565c`` gives the
finish stage a diode beside each pin that routing leaves over the ratio
(``flow/antenna_diodes.tcl``) and a design-repair margin of 30%. The finish
stage, the hand-off views and the sign-off command ran again in the same
folder at that commit: the last repair changed 26 cells, the reroute left no
antenna pin, and the flow read +0.179 ns setup and +0.009 ns hold.

The second sign-off run (r15b) passed every check up to ``drc``, but
``electrical`` failed on the pending row of run r14, under which nothing
failed any more. The run was stopped, both rows of ``signoff/pending``
were removed (commit ``46559e9``), and the sign-off command ran once more
with every check, ``drc`` included (5,238 s), and ``--record``. The
project's own checks ran beside it on the same database.

2 Results
=========

.. code-block:: text

    SIGNOFF PASS otdoa_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` reads N/A because this run wrote the figures to
``runs/signoff.csv``. Every check's line is in ``signoff_excerpt.txt``.

===============================================  ==========================
figure                                           run 15
===============================================  ==========================
setup, func, slow (ns)                           +0.179
hold, func and shift, fast (ns)                  +0.009
``clk_core`` mean insertion / spread, slow (ns)  3.528 / 0.727
``clk_core`` mean insertion / spread, fast (ns)  1.528 / 0.258
port register skew, worst clock (ns)             0.196
clock pin slew, typical (ps)                     90
die (um), area (mm2)                             4384.80 x 1096.20, 4.807
utilization, floorplan / final                   52.17% / 57.2%
placed cells                                     84,103
power, workload (mW)                             26.94
static IR drop                                   0.043% (0.51 mV)
wire length (m)                                  4.315
DRC, LVS, routing, antenna                       pass, 0 router violations
line / branch coverage, mutants caught           98.7% / 97.4%, 100% and 95% (control)
===============================================  ==========================

The project's own checks passed: shift through all 8 chains (SCAN FLUSH
PASS), the four-state reset simulation (8,935 checks, and it fails with the
reset skipped), the floorplan check (floorplan utilization 52.17%), the
clock report (``clock_report.txt``, on this run's extracted parasitics) and
the ECO-room check. The ECO-room check counted 52 free clock leaf pins
within 150 um of the register file's room; run r16 found only four on
leaves of ungated ``hclk`` registers, because the check does not tell gated
from ungated leaves.

3 What is open
==============

Nothing under ``signoff/otdoa_rx.toml``. ``signoff run --release`` was not
made: it must run on its own after the run that writes the record
(``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``), and no time was left for it in this session.
