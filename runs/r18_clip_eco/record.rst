=====================================================================
Run 18: the clip revision by ECO, third attempt, on run r17's base
=====================================================================

1 Runs
======

All three ran in the main checkout's build folder, on a copy of run r17's
``build/otdoa_rx`` (the base database of the recording and release runs,
equal to run r15's), at the flow's 8 threads.

- r18a (23:00 UTC, ``flow/clip_eco.tcl`` before commit ``af8a1e1``): the
  third placement attempt as first written (hold repaired only on extracted
  parasitics, free-running flops one buffer above full register leaves,
  overflow flags through one kit mux). It read ``ECO netlist, placement:
  hold -3.124 ns``, and its last repair stopped with ``RSZ-0074`` (below).
  A timing session on its database showed why the ECO's hold had always
  looked so bad: ``scan_in[1]`` to ``gen_capture_bank[5].u_bank.rd_data[22]/SCD``
  at -1.358 ns, ``dm_i[6]`` to ``u_fifo.in_data[22]/D`` at -0.35 ns and
  ``ahb_hresetn`` removal at -0.169 ns, each with an ``input external
  delay`` of 0.000 against 1.55 ns of clock latency. The ECO stage read
  ``constraints/clip_func.sdc`` before setting ``::clock_tree_built``, so the
  SDC's port budgets (``at_mean_arrival``) were made for ideal clocks. This
  is the cause of run r16's ``scan_in`` setup misses: its hold repair padded
  those paths with seven delay cells against a hold miss that sign-off, with
  the budgets at the tree's mean arrival, does not have.
- r18b (23:25 UTC): the same with the SDC read after ``::clock_tree_built``.
  ``ECO netlist, placement: setup -0.369 ns, hold +0.050 ns``; after setup
  repair and routing, extracted ``setup -0.549 ns, hold +0.014 ns``. Its
  last repair, in the same session after ``extract_parasitics``, stopped
  again with ``RSZ-0074`` (``Failed to build tree from global routes for
  pin '_076131_/Y' and net '_025447_'``), with incremental global routing
  and without it: after extraction the resizer estimates changed nets from
  the global routes, which no longer reached that load. Its routed database
  and extraction (written before the stop) are what the stage ends with, so
  the last repair became a stage of its own, ``flow/clip_last.tcl``, which
  reads them back in a fresh session, as the base's finish stage does. Its
  first try stopped with ``EST-0104`` (placement estimates under read
  parasitics); the second ran.
- r18 (00:05 UTC, commit ``af8a1e1``): ``flow/clip_last.tcl`` on r18b's
  database. The ECO stage's own part was not run again after the split: the
  split changed only what it writes at its end (``6_1_eco.odb`` and the
  base cell list in place of the ``6_final`` files), and the base cell list
  was written from the base database by the same ``snapshot`` procedure.
  Then ``make signoff-clip SIGNOFF_FLAGS=--record`` (hand-off views,
  sign-off with every check, own checks), with ``signoff/pending`` holding
  only the setup row.

2 The ECO
=========

From ``build/otdoa_rx_clip/reports/clip_eco.txt`` (the ``last repair reads``
line stands twice there, from the ``EST-0104`` stop):

.. code-block:: text

    ECO cells: 227, of which 15 flops
    base pins moved onto ECO outputs: 138, buffers copied for split fanouts: 4
    spare gates used: 0
    clock: u_regfile.u_clip_receiver.u_sync.stage1      on clknet_0_hclk_regs   5 loads, 352.0 um from its place
    clock: u_regfile.u_clip_receiver.u_sync.stage2      on clknet_0_hclk_regs   6 loads, 53.8 um from its place
    new cells placed: 231, in their room: 3
    scan link pins checked: 28, buffered: 0
    extracted: setup -0.549 ns, hold 0.014 ns
    last repair reads: setup -0.549 ns, hold 0.014 ns
    last repair, round 1: 13 cells new or changed
    extracted after last repair 1: setup -0.088 ns, hold 0.013 ns
    scan chains traced: 7399 flops
    cells added 284, base cells resized 13, moved 9

Against run r16: 284 cells added instead of 497 (no delay cells on the
``scan_in`` paths), 13 base cells resized instead of 21 and 9 moved instead
of 16. The clip receiver's two synchronizer stages sit on the net one buffer
above the ``hclk`` register leaves, which are full, instead of the
clock-gate level.

3 Results
=========

A run of ``slack`` and ``clocks`` alone (``--out build/signoff/clip_quick``)
beside the recording run:

.. code-block:: text

    PASS  clocks       22 of 22 items passed, 271 s
    fail setup/func/slow_1p08V_125C: -0.087678 ns (at least 0), u_combiner.select_bank[0]/Q to u_combiner.result_overflow[1]/D; 2 of 16276 endpoints miss, by 0.1082 ns in all

The ``hclk`` port skew of run r16 (0.519 ns) is met. The two misses are the
overflow flags. The path is the base's read-add path from the operand bank
select through the operand mux, a 242 fF wire (``place23903``, buf_2, 0.56
ns), the adder's carry chain to the sum's top bit and its XNOR, and then the
new mux (0.40 ns) and the flag's setup time; ``result_word[47]``, which ends
at the XNOR, meets it.

The recording run's lines are in ``signoff_excerpt.txt``.

The recording run (``make signoff-clip``, ``-j 8 --record``) ended:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 4338 s
    SIGNOFF OPEN otdoa_rx_clip (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record

``mutants`` passed with one survivor on the clip revision, mutant 13
(``u_writer.u_clip_ack_receiver.delayed`` inverted), which no test kills
yet. The own checks of ``make signoff-clip`` did not run: the stage's
scripts had changed after the run began (run r19), so ``make clip-flush``
started rebuilding the revision and was stopped; they ran on run r19's
database instead.
