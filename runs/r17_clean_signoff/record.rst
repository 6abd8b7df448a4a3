==============================================================
Run 17: make signoff-base from an empty folder, SIGNOFF PASS
==============================================================

1 Run
=====

``make signoff-base SIGNOFF_FLAGS=--record`` ran once, uninterrupted, in a
fresh clone beside the main checkout, with an empty build folder, at the
flow's 8 threads, at commit ``9275e28``, from 21:26 UTC: every stage from
synthesis to GDS, the hand-off views (one session for each corner and
mode), the sign-off command with every check, ``drc`` included, and then
the project's own checks. Nothing was changed or run again in that folder
during the run. ``make signoff`` is this target followed by
``signoff-clip``; the clip revision's stage ran separately (run r18).

Stage times (log end times): synthesis 21:28, floorplan and grid 21:28,
placement and scan 21:32, clock tree 21:36, global route 21:46, detailed
route 22:05, ECO stage 22:28, finish 22:49, hand-off views 22:52; the
sign-off command then took 4,182 s (``drc``, the last check).

Flow figures, from the stage logs:

.. code-block:: text

    global route before repair: setup WNS slow -0.992 ns
    global route after repair: setup WNS slow 0.005 ns
    before the ECO               setup   -0.149 ns   hold   -0.029 ns
    after repair                 setup    0.164 ns   hold    0.051 ns
    after the ECO, extracted     setup   -0.175 ns   hold   -0.045 ns
    after the last repair        setup    0.179 ns   hold    0.009 ns

2 Results
=========

.. code-block:: text

    PASS  drc          3 of 3 items passed, 4182 s
    SIGNOFF PASS otdoa_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SCAN FLUSH PASS
    xstate: PASS (8935 checks)
    skip_reset: failed as expected, xstate: FAIL ahb_hrdata at 114.432 ns

The floorplan check, the clock report and the ECO-room check passed (0
failures each). Every line is in ``signoff_excerpt.txt``.

The sign-off figures equal run r15's in every digit, and ``--record`` left
``runs/signoff.csv`` unchanged: setup +0.179 ns, hold +0.009 ns (fast),
port register skew 0.196 ns, clock pin slew 90 ps, ``clk_core`` spread
0.727 ns slow and 0.258 ns fast (``clock_report.txt``), die 4384.80 x
1096.20 um, 57.2% final utilization, 84,103 placed cells, 26.94 mW in the
workload, 0.043% static IR drop, 4.315 m of wire, 0 router and DRC
violations. The layout picture drawn from this run's ``6_final.def``
(``final.png``) is byte for byte run r15's.

3 Release
=========

In the same build folder, after the stages and beside the end of the run
above, ``signoff run signoff/otdoa_rx.toml --release --out
build/signoff/otdoa_rx_release -j 6`` ran every check at the release bars:

.. code-block:: text

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS otdoa_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``drc`` took 1,034 s and notes that ``the kit's extra rules were not
run: this is a release of over 10,000 cells``; the recording run above ran
them and passed. Every line is in ``release_excerpt.txt``.

4 ECO-room check
================

``scripts/eco_room.tcl`` was changed after this run (run r16 had shown that
it counted gated and clock-gate-level leaves as room): it now counts free
pins only on the register leaves under the clock root of the register that
each unit's new flops share, and on the buffer-only nets one level above
them. On this run's database it passes, with 8 free pins against 6 new
flops at the register file, and it fails with ``EXTRA_FLOPS=3``
(``eco_room.txt``). The version that ran inside ``make signoff-base``
printed ``52 free leaf pins on 25 leaves within 150.0 um``.

5 What is open
==============

Nothing under ``signoff/otdoa_rx.toml``.
