===========================================================================
Run 21: one clean ``make signoff-clip`` and the release runs at ``86afd59``
===========================================================================

1 Run
=====

A fresh clone of commit ``86afd59`` in the workspace (so that the sign-off
command compares the lock), with an empty build folder, ran from 06:13 UTC,
8 threads:

.. code-block:: text

    make signoff-clip SIGNOFF_FLAGS=--record

That target builds the base revision's stages (synthesis to ``6_final``),
the patched RTL and its synthesis, the ECO stage (``flow/clip_eco.tcl``),
both last-repair rounds (``flow/clip_last.tcl``, one session each), the
clip hand-off views, the sign-off command on ``signoff/otdoa_rx_clip.toml``
and the own checks. Nothing was run by hand between its steps. It exited 0
at 10:05 UTC.

Stage ends (UTC): base finish 07:36 (``6_final.gds``), ECO stage 08:01,
round 1 08:22, round 2 08:41, hand-off views 08:45, sign-off run from
08:45 to 10:00, own checks to 10:05.

2 Results
=========

Flow figures (``clip_last_report.txt``)::

    extracted after the ECO stage:  setup -0.549 ns, hold 0.014 ns
    extracted after last repair 1:  setup -0.088 ns, hold 0.013 ns
    extracted after last repair 2:  setup  0.076 ns, hold 0.014 ns
    cells added 286, base cells resized 28, moved 20; 7,399 flops in chains

These equal runs r18 and r19 (round 2 there was run by hand), so the
committed ``make clip`` repeats them from an empty folder.

Sign-off run (``signoff_excerpt.txt``)::

    SIGNOFF PASS otdoa_rx_clip: 30 passed; not applicable: rebuilt, levels, faults, record

- ``drc`` 4,499 s with the kit's extra rules (no note that they were left
  out), ``lvs`` 1,028 s; ``lock`` passes.
- Setup +0.076356 ns, hold +0.01414 ns, ``eco_cells_changed`` 48 (goal at
  most 400), power 27.02 mW in the workload, IR drop 0.037% (VDD) and
  0.043% (VSS); port skew worst 0.162 ns in ``func`` (``hclk``, slow) and
  0.202 ns in ``shift``; clock pin slew 91 ps at the typical corner.
- The recording run wrote 17 figures to ``runs/signoff.csv``: all equal
  the committed ones except ``power_mw`` (27.0244 to 27.0237) and
  ``wire_length_um`` (4.36107e6 to 4.36138e6), which until now came from
  run r18's database (before round 2).

Own checks of ``make signoff-clip``, all passed: shift through every chain
(SCAN FLUSH PASS), four-state reset of the patched RTL (8,935 checks; fails
with the reset skipped), macros and grid against the base (COMPARE BASE
PASS), combiner unit bench (BENCH PASS), mutant proof (both readings of
mutant 13 prove equal, the stuck change fails).

The mutant check still lists two survivors, both within the bars: 13
(``u_writer.u_clip_ack_receiver.delayed`` inverted, proved equivalent
after reset by ``make mutant-proof``) and 104 (``rtl/hop_equalizer.sv``
line 849, the case match of ``if (start)`` stuck at 1).

The layout picture (``final.png``, from ``6_final.def`` by
``flow/picture.py``) is byte-identical to run r19's.

Clock report (``make clip-clock-report``, on the sign-off run's extracted
parasitics; ``clip_clock_report.txt``): ``clk_core`` register spread
0.699 ns slow and 0.240 ns fast, ``hclk`` 0.280 / 0.106 ns, ``clk_dm``
0.112 / 0.044 ns, utilization 57.29%. The target as committed at
``86afd59`` did not run (its prerequisite expanded before ``CLIP`` was
defined: ``No rule to make target '/6_final.gds'``); the rule was moved
below the definition, and the report was made with that Makefile.

The hand-off views of the clip revision were written by ``make
clip-handoff`` inside this run: GDS, LEF, netlist, SDC of both modes,
SPEF and Liberty for slow, typical and fast, each corner in a session of
its own. Their Liberty delays differ by corner (an output arc reads
1.362, 0.857 and 0.575 ns at its smallest load).

3 Release runs in the same clone
================================

- Base, on this run's base build (equal to run r17's: the picture drawn
  from its ``6_final.def`` is byte-identical to run r17's), from 07:45 UTC,
  ``-j 6``: ``SIGNOFF PASS otdoa_rx: 30 passed; not applicable: frozen,
  rebuilt, levels, faults`` (``base_release_excerpt.txt``; record 18 of
  18, drc 913 s without the kit's extra rules, which a release of over
  10,000 cells leaves out).
- Clip, from 08:47 UTC beside the recording run, ``-j 6``: ``SIGNOFF PASS
  otdoa_rx_clip: 31 passed; not applicable: rebuilt, levels, faults``
  (``clip_release_excerpt.txt``; record 19 of 19 against the committed
  figures, frozen 6 of 6, goals 4 of 4).

4 Not run
=========

``make signoff`` as one command (both halves in sequence, about 5.5 hours
here) was not run. Its base half, ``make signoff-base``, ran from an empty
folder in runs r17 (``SIGNOFF PASS otdoa_rx: 29 passed``) and r20 (same
figures); its clip half is this run. The base half's own checks were not
run again in this clone.
