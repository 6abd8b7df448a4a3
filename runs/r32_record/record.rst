===========================================================================
Run 32: release 1.3 from RTL in one make signoff, both revisions
===========================================================================

1 Cause
=======

Run r31 built the predictor stitch (fault F5 mended) from RTL and reached
the last finish pass of the base before its session ended, with no
sign-off verdict and no clip ECO. This run is the recording run of that
design: one ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder.

2 Build
=======

``make signoff SIGNOFF_FLAGS=--record`` ran with ``THREADS=12`` in a clean
clone of ``676604c`` beside the lock, from an empty build folder, from
08:02 to 14:12 (6 h 10 min). The base's GDS was written at 11:23 and the clip's at
12:25. The base's stages repeat run r31's third build figure for figure
up to its second finish pass (``stage_lines.txt``):

.. code-block:: text

    placement                    setup    0.127 ns  (hold before the tree -0.620 ns)
    global route after repair    setup    0.026 ns  overflow 0
    detailed route               0 violations
    after the ECO, extracted     setup   -0.056 ns   hold   -0.002 ns
    after the last repair, pass 1 setup    0.101 ns   hold    0.031 ns
    after the last repair, pass 2 setup    0.058 ns   hold    0.031 ns
    after the last repair, pass 3 setup    0.034 ns   hold    0.033 ns
    load split: _137179_/X, u_control.run_power_shift[2]/Q
    after the load split         setup    0.039 ns   hold    0.033 ns

The clip ECO on that base stopped on GRT-0703 twice in its setup repair,
as in runs r29 and r30, and its third repair by sizing alone ran with the
base's unchanged cells locked:

.. code-block:: text

    after setup repair, placement setup    0.278 ns   hold   -0.010 ns
    clip_eco: no clock cell of the base changed
    extracted: setup 0.023 ns, hold 0.020 ns
    clip_last: no clock cell of the base changed
    extracted after last repair 1: setup 0.023 ns, hold 0.027 ns
    cells added 300, base cells resized 45, moved 23

3 Results
=========

The base revision passed sign-off (``signoff_otdoa_rx.txt``):

.. code-block:: text

    SIGNOFF PASS otdoa_rx: 30 passed; not applicable: rebuilt, levels, faults, record

and so did the clip revision (``signoff_otdoa_rx_clip.txt``):

.. code-block:: text

    SIGNOFF PASS otdoa_rx_clip: 30 passed; not applicable: rebuilt, levels, faults, record

The clip revision's ``frozen`` check reads 0 changes in each frozen
layer, ``clock_tree`` among them, and its own goal counts 68 changed
base cells (45 resized, 23 moved; at most 400). Its own checks passed
(``own_checks_otdoa_rx_clip.txt``), and its clock report failed as the
base's did (``clip_clock_report.txt``: 1.709 ns at the slow corner). It
takes six combiner spares where release 1.2's took four
(``clip_spare_report.txt``).

Every own check of the base passed but the clock report
(``own_checks_otdoa_rx.txt``, ``clock_report.txt``): the registers of
``clk_core`` spread over 1.687 ns at the slow corner against the
project's 1.0 ns. A trial query of the latest clock pins
(``late_clock_pins.txt``) finds 70 of 8,764 pins more than 1.0 ns after
the mean of 5.98 ns, all in the descrambler behind
``u_equalizer.u_descrambler.gated_clk``. Their capture clock path
(``descrambler_clock_path.txt``) shows the cause: the descrambler's clock
gate (``sg13g2_slgcp_1``) sits at (3432.5, 627.5) um, 159 um below both
the pad buffer that feeds it and the root buffer of its tree (both at
y = 786.2 um), and drives 0.203 pF with a 1.27 ns slew and 0.99 ns of
delay at the slow corner. The gate, its root buffer and the pad buffer
stand there from the clock tree stage on (``4_cts.odb``; the gate was at
(3530.4, 559.4) um after placement), and no later stage moved them. The
tree stage's own report (``reports/cts_timing.txt``, estimated wires) had
read a slow-corner spread of 0.711 ns. Because the
clock report failed, ``signoff-base`` and so ``make signoff`` ended with
an error, after both sign-off runs had ended. The floorplan check of the
run's commit holds only the 62% ceiling; the check as it now stands
(``floorplan_check.txt``) reports the floorplan's 58.67% open against the
specification's 52%.

==============================================  ==================  ==================  ==================  ==================
figure                                          1.2 base, r30       1.2 clip, r30       1.3 base, r32       1.3 clip, r32
==============================================  ==================  ==================  ==================  ==================
setup slack, slow corner (ns)                   +0.367              +0.129              +0.039              +0.023
hold slack, fast corner (ns)                    +0.020              +0.021              +0.033              +0.027
worst port register from the mean, slow (ns)    0.290               0.284               0.473               0.476
clock pin slew, typical (ps)                    120                 148                 127                 146
core clock spread, slow / fast (ns)             0.809 / 0.368       0.803 / 0.364       1.687 / 0.604       1.709 / 0.612
synthesized cells                               60,824              61,649              80,552              81,029
flops                                           7,276               7,291               9,367               9,382
cell area (mm2)                                 1.194               1.198               1.574               1.577
power, sign-off check (mW)                      18.74               18.81               20.39               20.47
power with the SRAMs by state (mW)              21.10               21.17               22.76               22.83
static IR drop                                  0.052%              0.052%              0.026%              0.026%
coverage, lines / branches                      98.9% / 97.6%       99.0% / 97.6%       99.0% / 97.8%       99.1% / 97.8%
mutants caught                                  29/30, 19/20        28/30, 19/20        28/30, 17/20        27/30, 17/20
changed base cells (ECO)                        -                   46                  -                   68
DRC run time (s)                                4,420               5,268               6,744               6,539
verdict                                         PASS, 30            PASS, 30            PASS, 30            PASS, 30
==============================================  ==================  ==================  ==================  ==================

The SRAM figures are ``scripts/sram_power.py`` on each sign-off folder
(``sram_power_otdoa_rx*.txt``): counted by enable state, the base's
workload power is 22.76 mW (the clip's 22.83 mW), over the goal of 21.5 mW that sign-off's
20.39 mW meets. The pictures (``final.png``, ``clip_final.png``) are drawn
from the run's ``6_final.def`` files by ``flow/picture.py``.

Both sign-off runs report the mutant survivors of run r31's function
checks: 1, 3, 97, 103 and 104 on the base, and 13 as well on the clip revision. ``make mutant-proof``
(part of the clip's own checks) proves 13 and 104; 1, 3, 97 and 103 have
no proof or test (review table, W12).

4 Release runs
==============

``signoff run --release`` of the base ran in a clone of ``91a59b7`` (the
base's figures committed to ``runs/signoff.csv``) on the run's build
folder, with ``--out`` of its own and 6 jobs (``release_otdoa_rx.txt``).
It ended ``SIGNOFF PASS otdoa_rx: 31 passed; not applicable: rebuilt,
levels, faults``, with ``record`` passing 18 of 18 figures; its DRC took
1,482 s without the kit's extra rules, which a release of over 10,000
cells leaves out. The project's own pending row (floorplan utilization)
did not stop it.

``signoff run --release`` of the clip revision ran the same way in a
clone of ``1078a9d`` (both revisions' figures committed), with 10 jobs
(``release_otdoa_rx_clip.txt``), and ended ``SIGNOFF PASS otdoa_rx_clip:
31 passed; not applicable: rebuilt, levels, faults``, with ``record``
passing 19 of 19 figures.

5 Not done or not checked
=========================

- The clock spread miss has no fix; moving the descrambler's clock gate
  beside its root buffer needs a new layout run.
- The reset race bench runs in RTL simulation only; sign-off's gate-level
  runs take the design's own bench.
