===============================================================
Run 25: third low-power pass, the combiner's sweep clock split
===============================================================

1 Cause
=======

Run r24 read 19.41 mW in the sign-off power check and 21.77 mW with the
SRAMs counted by enable state, 0.27 mW over the goal. Its power report
named one register bank clocked with no new data: the combiner's clock
gate group (203 registers, 2.02 uW each, 0.410 mW, and 0.451 mW of tree
below the gate). The gate was open 42.6% of the workload, and the sweep's
own gate 39.8%. The combiner's wake term includes ``sweep_rd_en`` and
``read_pending``, because the sweep reads the combiner banks, but of the
combiner only the banks and their read registers take part in those reads.

Run r24's sign-off also missed hold by 0.3 ps on one scan data pin and
capacitance by 0.4 fF on one register output, both moved by the finish
stage's reroute of every signal net, and its clip revision stopped in the
scan chain trace of round 1.

2 Changes
=========

RTL (commit ``8e20137``; the locked bench, coverage and mutants pass on
both revisions):

- ``occasion_combiner`` gets an inner clock gate, ``u_combine_gate``, on
  the outer gate's clock. The outer gate keeps its enable and clocks the
  three banks, ``read_pending`` and ``bank_rd_data``. The inner gate's
  enable lacks ``sweep_rd_en`` and ``read_pending`` and clocks every other
  register. The floorplan stage moves the inner gate onto the root clock
  with the AND of both enables, as for every nested gate.
- The clip patch is rebased on the change in the same commit and applies
  with no fuzz.
- ``make mutant-proof`` proves the inner gate held open equal to the RTL
  (every output and bank input, the banks cut out), and an inner enable
  without ``!idle`` fails with a trace (commit ``fff9b8f``, review row P8).

Flow:

- The finish stage runs up to three passes, each later one on the pass
  before and its own extraction (commit ``e727be4``).
- The clip ECO copies a buffer or hold cell that feeds a scan pin as well
  as data loads, so that the chain link stays on the register's output
  (commit ``4429b8f``). Slack from ``find_timing_paths`` is read in ns,
  without the factor 1e9 that had disabled the scan link and last-round
  hold cell choices.
- After this run's base sign-off, port paths keep 0.1 ns of hold in the
  finish stage and the clip's last rounds (commit ``3658d29``), and the clip
  gets a third last round that buffers slow drivers on failing paths.

3 Flow
======

``make finish`` ran in the main checkout with 8 threads from synthesis of
the changed RTL. Its make had read the Makefile before the finish loop was
committed, so passes 2 and 3 ran by hand with the committed loop's
commands. Flow figures at the slow corner:

.. code-block:: text

    clock tree      setup 0.309 ns  hold 0.046 ns (fast 0.016 ns)
                    2,891 clock cells, 220 hold buffers
                    clk_core spread 0.468 ns slow, 0.284 ns fast
    global route    before repair -1.013 ns, 0 endpoints beyond -1.5 ns
                    after repair: setup 0.052 ns, hold -0.023 ns (fast)
    ECO             before -0.758 / -0.210 ns, after repair 0.148 / 0.051 ns
                    extracted: setup 0.195 ns, hold 0.006 ns
    finish, pass 1  55 cells; extracted setup 0.072 ns, hold -0.009 ns
    finish, pass 2  5 cells; extracted setup 0.041 ns, hold 0.011 ns
    finish, pass 3  2 clock buffers sized up, 1 slew repair;
                    extracted setup 0.186 ns, hold 0.019 ns

The tree stage hung the three combiner banks on a pad below the outer
gate, 0.48, 0.21 and -0.26 ns ahead of their earliest registers against a
target of 0.5 ns (run r24: -0.00, -0.50 and -0.94 ns).

4 Base results
==============

``make signoff-base`` ran the hand-off views, the sign-off command with
every check (8 threads) and the own checks:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3927 s
    FAIL  electrical   19 of 20 items passed, 331 s
            fail pending/capacitance/*/slow_1p08V_125C: nothing fails under
            the pending row: remove the row
    FAIL  slack        36 of 42 items passed, 333 s
            fail hold/func/fast_1p32V_m40C: -0.025485 ns (at least 0),
            scan_in[2] to u_equalizer.u_rotate.point[4][6]/SCD
    PASS  goals        4 of 4 items passed, 0 s
    OPEN  record       15 of 18 items passed, 0 s
    SIGNOFF FAIL otdoa_rx (not signed off): 28 passed; failed: slack,
    electrical; open: record

The capacitance row is removed, since the finish passes mended it. The
hold miss is one port path, at every corner and in both modes (-0.025 ns
fast, -0.017 ns typical, -0.006 ns slow). The finish stage read +0.057 ns
on it: its input delay counts from ``gen_capture_bank[7].u_bank.rd_data[0]``
(2.087 ns at the fast corner, 0.024 ns before the mean), and the sign-off
report's from ``u_combiner.partial_a[2][14]`` (2.005 ns). The finish stage
now keeps 0.1 ns on port paths; a fourth pass on a copy of this database
took that pin (dlygate4sd1_1) and three clk_dm and hclk port pins, and its
extraction read setup +0.128 ns and hold +0.016 ns. That copy was not
signed off, and the row stays pending.

The own checks passed: shift through every chain (SCAN FLUSH PASS),
four-state reset (8,935 checks, the skipped reset failing as it must), the
floorplan check (0 failures), ECO room (8 free pins at the combiner and the
register file, 36 spare gates a room), ``make compare-start`` (12 macros,
73,551 grid shapes as in release 1.0) and the clock report (clk_core
spread 0.822 ns slow, 0.249 ns fast, against 1.0 ns). Its stage of the
base sign-off target then found the finish stage's inputs changed, because
commit ``3658d29`` had landed meanwhile, and started the finish stage
again; it was stopped before it wrote anything but its pass marker and its
log, which overwrote pass 1's (pass 1's figures above are from the running
log). The clock report, ECO room and start comparison were then run with
the final database held as built.

The power check reads 19.03 mW and ``make sram-power`` 21.39 mW, both
within 21.5 mW:

.. code-block:: text

    SRAM clock edges by enable state    3.362 mW (pin power left out)
    sign-off macro_power_mw             1.001 mW
    sign-off power_mw                  19.029 mW
    power_mw with the SRAMs by state   21.389 mW

The combiner's flops fell from 0.618 to 0.242 mW, and the tree below its
unit gate from 0.451 mW to 0.104 mW for both gates. The clock trees as a whole fell only from
5.41 to 5.37 mW, because this run's tree came out with 85 more pads (0.634
against 0.501 mW) and 21 more ungated buf_4 cells (1.587 against
1.370 mW) than run r24's on the changed netlist. The goal is met with
0.11 mW to spare by state.

===========================  ===========  ==========  ==========  ==========
figure                       release 1.0  run r23     run r24     run r25
===========================  ===========  ==========  ==========  ==========
power_mw (sign-off check)    26.94        23.98       19.41       19.03
power_mw, SRAMs by state     -            24.42       21.77       21.39
clock_power_mw               10.40        7.46        5.41        5.37
sequential_power_mw          7.34         7.26        6.87        6.51
combinational_power_mw       5.88         5.93        6.12        6.15
macro_power_mw               3.33         3.33        1.00        1.00
flops                        7,384        7,384       7,274       7,274
setup slack (ns)             +0.179       +0.329      +0.048      +0.186
hold slack (ns)              +0.009       +0.018      -0.0003     -0.025
port skew (ns)               0.196        0.425       0.223       0.287
clock pin slew, typ (ps)     90           126         120         122
clk_core spread, slow (ns)   0.727        0.818       0.734       0.822
clk_core mean insertion      3.53 ns      4.09 ns     5.94 ns     5.77 ns
IR drop                      0.043%       0.043%      0.032%      0.033%
wire length (m)              4.315        4.403       4.351       4.309
===========================  ===========  ==========  ==========  ==========

5 Clip revision
===============

``make clip`` ran on this base with 6 threads while the base was signed
off, and round 3 by hand with the committed loop's command:

.. code-block:: text

    ECO cells: 227, of which 15 flops
    new cells placed: 229, in their room: 29
    base pins moved onto ECO outputs, buffers copied for split fanouts and
    scan pins kept on their registers (the fix of run r24's chain break)
    extracted: setup -0.874 ns, hold 0.004 ns
    round 1: 55 cells, 19 port hold cells; extracted -0.473 / 0.016 ns
    round 2: 9 cells; extracted -0.068 / 0.015 ns
    round 3: 3 slow drivers buffered, 8 cells; extracted -0.115 / 0.003 ns
    scan chains traced: 7289 flops (after every round)

Rounds 1 and 2 ran with the port hold margin. Round 1 gave 19 pins a
hold cell: ``u_equalizer.u_rotate.point[4][6]/SCD`` (the base's miss) and
18 register file inputs fed from the AHB ports; round 2 gave one more. Round 2's worst paths ran from the combiner's
``select_bank`` through the stored-word select, whose o21ai_1 and a221oi_1
cells drove 98 and 44 fF of wire at 1.47 and 0.87 ns of slew, into the
saturation's overflow registers; rebuffering stopped on global routes
(RSZ-0074, RSZ-0075). Round 3 put a buf_4 beside each of those drivers, and
its estimate read +0.138 ns, but after its reroute another driver of the
same select (``_080332_``, a21oi_2 into 129 fF at 0.85 ns) lay on the path
to ``result_overflow[1]``, at -0.115 ns extracted.

A fourth round, run by hand with the round limit raised for the trial,
buffered that driver too (estimate +0.146 ns), and read -0.217 ns
extracted: after its reroute a fifth cell of the select (``_080311_``,
a21oi_1 into 110 fF at 1.41 ns) lay on the path. Every round reroutes every
signal net, and the long wires of the stored-word select move from bit to
bit. The trial change was not kept, and the database was put back to round
3's, which is the one signed off below. Buffering every long-wire driver
of the select in the ECO stage, before the rounds, was not tried.

The clip sign-off ran every check but ``drc`` (8 threads, 1,069 s), which
was left out for time:

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 198 s
    PASS  electrical   19 of 19 items passed, 487 s
    FAIL  slack        41 of 42 items passed, 488 s
            fail setup/func/slow_1p08V_125C: -0.11497 ns (at least 0),
            u_combiner.select_bank[0]/Q to u_combiner.result_overflow[1]/D
    PASS  power        5 of 5 items passed, 774 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL otdoa_rx_clip (not signed off): 28 passed; failed: slack;
    not run: drc, rebuilt, levels, faults, record

Hold is +0.003 ns, clock pin slew 148.5 ps against 150, port skew 0.309 ns.
``drc`` then ran alone on the same database (``--only drc``, 8 threads):
``PASS  drc          3 of 3 items passed, 4245 s``, with the kit's extra rules.
``make clip-flush`` passed (SCAN FLUSH PASS), and ``make clip-clock-report``
(clk_core spread 0.778 ns slow, 0.249 ns fast). The clip's hand-off views,
four-state simulation, ``compare-base`` and combiner unit bench were not
run.

The power check reads 19.10 mW and ``make sram-power`` 21.46 mW, both
within 21.5 mW, the second by 0.04 mW:

.. code-block:: text

    sign-off power_mw                  19.101 mW
    power_mw with the SRAMs by state   21.462 mW

The ECO changed 64 base cells (43 resized, 21 moved), and the frozen check
counts 300 added and 2 removed (two spare tie cells). The flow's count is
323 added. Of the 323 new cells in the DEF, 23 are antenna diodes
(``sg13g2_antennanp``), which the frozen check does not count, so the two
counts agree; this reconciles release 1.0's 286 against 270.

6 Not run or open
=================

- The base misses hold on one port path by 25 ps (pending row). The flow
  fix is committed but was not built.
- The clip revision misses setup by 0.115 ns on the read-add-write path
  (pending row), and its hand-off views, four-state simulation,
  ``compare-base`` and combiner unit bench were not run.
- The power goal is met on both revisions by both counts, the clip by
  0.04 mW when the SRAMs are counted by state. The sign-off check's SRAM
  weighting stays as reported in run r24.
- ``make signoff`` as one command, ``--record`` and ``--release`` were not
  run. ECO rooms and spares were not moved.
