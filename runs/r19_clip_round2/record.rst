=============================================================
Run 19: the clip revision's second repair round, and release
=============================================================

1 Run
=====

``ROUND=2 flow/clip_last.tcl`` (commit ``52a254e``) ran at 8 threads in a
folder of its own, on run r18's ``6_final.odb`` and its extraction
(``clip_last_1_*.spef``), from 00:47 UTC, beside run r18's sign-off run,
which was reading the main build folder. The round repaired setup with a
0.2 ns margin on the read-back parasitics, routed every signal net again,
and extracted:

.. code-block:: text

    last repair 2 reads: setup -0.088 ns, hold 0.013 ns
    last repair, round 2: 16 cells new or changed
    extracted after last repair 2: setup 0.076 ns, hold 0.014 ns
    scan chains traced: 7399 flops
    cells added 286, base cells resized 28, moved 20

Round 1, run again from the committed files by ``make`` in the main
folder, repeated run r18's ``setup -0.088 ns, hold 0.013 ns`` exactly.

2 Sign-off on this database
===========================

- In a second clone, ``--only slack,clocks,electrical --record``: slack,
  clocks and electrical pass (setup +0.076 ns, hold +0.014 ns, port skew
  0.202 ns, clock pin slew 91 ps); the run failed only because the pending
  row of run r18 had nothing left under it, and the row was removed.
- In the main folder, with run r19's files in place of run r18's,
  ``--only frozen,goals,placement --record``: frozen and placement pass,
  ``eco_cells_changed`` is 48 (goal at most 400); goals failed only on
  ``profile_lane_cycles``, a bench figure that this run did not measure.
- ``runs/signoff.csv`` holds run r18's recorded clip figures with these
  runs' renewed ones (setup, hold, period, cell area, die and core areas,
  ``eco_cells_changed``); power and wire length are run r18's.
- ``signoff run signoff/otdoa_rx_clip.toml --release --out
  build/signoff/otdoa_rx_clip_release -j 12``, from 02:26 UTC, with the
  files of commit ``3c59928``:

  .. code-block:: text

      PASS  slack        42 of 42 items passed, 345 s
      PASS  drc          3 of 3 items passed, 964 s
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS otdoa_rx_clip: 31 passed; not applicable: rebuilt, levels, faults

  Every line is in ``release_excerpt.txt``.

Own checks on this database, run directly: shift through all 8 chains
(SCAN FLUSH PASS), macros and grid against the base (COMPARE BASE PASS),
four-state reset of the patched RTL (PASS, 8,935 checks; fails with the
reset skipped), combiner unit bench (BENCH PASS). Lines in
``signoff_excerpt.txt``.

Not run on this database: the recording sign-off run with the kit's
extra DRC rules (run on run r18's database, where it passed in 4,338 s)
and the clock report. The hand-off views were written on it by
``flow/handoff.tcl``, one session for each of slow, fast and typical in
``func`` and typical in ``shift``, as ``make clip-handoff`` runs it.
