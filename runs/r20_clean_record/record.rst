=====================================================================
Run 20: clean recording runs of both revisions at commit ``d38ffa9``
=====================================================================

1 Runs
======

Two fresh clones of commit ``d38ffa9`` ran from empty build folders,
started together at 03:09 UTC, 8 threads each:

- base: ``make signoff-base SIGNOFF_FLAGS=--record``;
- clip: ``make signoff-clip SIGNOFF_FLAGS=--record`` (base stages, then
  the ECO, both repair rounds, the hand-off views, the sign-off command
  and the own checks).

Both clones lay in a cache folder outside the workspace, so the sign-off
command found no lock to compare with (``lock`` not applicable). The
machine was shut down at about 06:06 UTC while the clip clone's sign-off
run was in progress and while the base clone's ``--release`` run (started
06:04) had passed only its lock check. The build folders and logs were
lost with the machine; the figures below were read from the logs while
the runs went on, and no report excerpt of this run is kept.

2 Base clone
============

``make signoff-base`` exited 0 and the sign-off run ended::

    SIGNOFF PASS otdoa_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

- Stage ends (UTC): synthesis 03:10, placement and scan 03:15, clock tree
  03:19, global route 03:29, detailed route 03:55, ECO 04:21, finish 04:46,
  hand-off 04:49; ``drc`` took 4,261 s.
- Every recorded figure equals run r17's: setup +0.17901 ns, hold
  +0.00937 ns, power 26.944 mW, wire length 4.3149e6 um, 60,784 cells;
  ``runs/signoff.csv`` was unchanged by the recording run.
- Flow figures: after the ECO stage's extraction setup -0.175 ns, hold
  -0.045 ns; after the finish stage's last repair +0.179 / +0.009 ns.
- Own checks passed: shift through every chain, four-state reset
  simulation (8,935 checks; fails with the reset skipped), floorplan check,
  clock report (spread 0.727 ns slow, 0.258 ns fast), ECO room (no
  failure).
- The layout picture drawn from its ``6_final.def`` by ``flow/picture.py``
  was byte-identical to run r17's ``final.png``, so the base build repeats
  exactly from the committed files.

3 Clip clone
============

The ECO stage read setup -0.549 ns, hold +0.014 ns after its extraction
(log at 05:17 UTC); repair round 1 read -0.088 / +0.013 ns (05:41), as in
run r18; round 2 ended at 05:43, and the hand-off views were written. The
sign-off run had passed ``crossings`` (11 of 11) and ``grid`` when the
machine stopped. No verdict exists for this run; run r21 repeats it.
