=====================================================
Run 22: power baseline of release 1.0
=====================================================

1 Run
=====

A clone of commit ``86afd59`` (release 1.0) rebuilt the base revision by
``make finish`` into a new build folder. The finish stage wrote
``6_final.odb`` and ``6_final.gds`` at 18:17 UTC, and its log ends as run
r17's did:

.. code-block:: text

    after the ECO, extracted     setup   -0.175 ns   hold   -0.045 ns
    after the last repair        setup    0.179 ns   hold    0.009 ns

From 18:36 UTC the sign-off command's power check ran alone on that build,
4 threads, from the clone's root. It needed no other check, because it
simulates the workload on the final netlist and extracts the parasitics
itself:

.. code-block:: text

    signoff run signoff/otdoa_rx.toml --only power --out build/signoff/r10_power -j 4

Two new scripts then read its output without changing the build:
``scripts/clock_cells.tcl`` wrote the clock cells of ``6_final.odb`` (2,977
cells, 7,384 registers and 12 SRAMs reached), and ``scripts/power_report.py``
joined them with the check's ``power/instances.tsv`` into
``power_report.txt``. Neither script is part of release 1.0.

2 Results
=========

.. code-block:: text

    PASS  power        5 of 5 items passed, 244 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=26.944
    SIGNOFF PARTIAL otdoa_rx (not signed off): 1 passed; not run: lock, design, ...

The rebuild gives every power figure of release 1.0, to the digits that
release recorded (``runs/signoff.csv`` holds 26.9443 mW), as the table
below shows. The workload is 1,579,820 ns long and takes 42,567 nJ, with
100% of 257,233 pins annotated.

=====================  ===========  ===========
figure (mW)            release 1.0  run r22
=====================  ===========  ===========
``power_mw``           26.94        26.944
``clock_power_mw``     10.40        10.396
sequential             7.34         7.340
combinational          5.88         5.877
macro                  3.33         3.332
internal               -            18.371
switching              -            8.553
leakage                -            0.020
=====================  ===========  ===========

3 Where the power goes
======================

The clock trees draw 10.40 mW (2,835 buffers and inverters, 142 gates),
39% of the total. The 646 cells above every clock gate switch in every
cycle and draw 6.58 mW of it. These are the trunk (79 ``sg13g2_buf_16``,
2.28 mW), the balancing pads, the upper levels of the local trees
(103 cells, 1.57 mW) and the gates themselves (0.26 mW). On ``clk_core``
the ungated cells of levels 15 to 20, where the trunk ends and the pads
and gate inputs begin, draw 4.37 mW. Below the gates, 2,331 cells draw
3.82 mW, mostly as leaf buffers at levels 22 to 24. The tree under the
gate of ``u_sweep`` alone draws 2.33 mW of that.

The balancing pads (``clkbuf_pad_*``, levels 18 to 27) are 266 cells in 97
chains and draw 1.81 mW. 240 of them (1.77 mW) lie above every gate.
Chains run from 1 to 8 cells, and 39 chains of 3 or more cells hold 193
of the pads.

The 7,384 flops draw 7.34 mW. A ``clk_core`` flop clocked in every cycle
reads about 5 uW. The 65 ungated ``clk_core`` flops (domain links, reset
synchronizer, the FIFO's write-side synchronizers, ``read_taken`` of each
bank, bank-mux select, control) read 4 to 5.2 uW, and so does the small control group behind
``u_control``'s gate. The gate of ``u_sweep`` is open in most cycles:
its 1,474 flops read 3.18 uW each and draw 4.69 mW, 64% of all flop
power, and the twiddle phase and operand groups of the lanes read 4.05 and
3.91 uW. The other gated flops are mostly idle. 4,663 of the 6,706 gated
``clk_core`` flops read under 1 uW, among them every flop of
``u_equalizer`` (2,317 flops at 0.21 uW mean) and ``u_detector``.

4 Checks of the scripts
=======================

``power_report.py`` was run on damaged copies of the table, with the clock
cells and ``report.json`` of this run, and failed on each:

.. code-block:: text

    cut at byte 6,000,000      the last line is cut off (no line end), so the table is incomplete
    first 120,000 lines        lists 119999 instances, the database of clock_cells.tsv holds 253609
    total_w 'n/a' on line 5000 line 5000: total_w 'n/a' is not a number
    total_w renamed total      column total_w missing from the header
    a tab lost on line 777     line 777: 5 fields where the header has 6
    total_w doubled, line 9000 internal + switching + leakage is 9.648752e-10 W, total_w is 1.929751e-09 W
    +1 uW on internal and total power_mw: the table sums to 26.9453046 mW, report.json gives 26.9443046 mW
    a flop renamed             1 flops ... are on no clock tree of clock_cells.tsv
    no table, no report.json   ... does not exist

Without the clock-cell table, the first 120,000 lines pass, because the
lost rows are fill cells and draw nothing. The report then states that
its instance count was not compared with the database. The first 60,000
lines fail on the total (13.563 against 26.944 mW). ``clock_cells.tcl``
failed on copies of ``6_final.odb`` without the port ``clk_dm`` (``the
database has no port clk_dm``) and with the loads of ``hclk``
disconnected (``port hclk drives no clock tree``).

5 Not run
=========

Only the power check ran on this build. The other sign-off checks were
not run, and the release runs of run r21 were not repeated. The clone's
make log ends in ``Terminated`` for the finish target, after the finish
script had printed its last line. The files it had written were used as
they stood. The power is at the typical corner in the ``func`` mode, and
glitch power is left out.
