===========================================================================
Run 30: release 1.2 from RTL in one make signoff, both revisions signed off
===========================================================================

1 Cause
=======

Run r29 built release 1.2 (change order M1 in the RTL, faults F1 to F4
mended) and ended with two misses. The base failed ``electrical`` on one
pin, ``u_control.run_cell_id[10]/Q`` at 306.2 fF against 300 fF at the
slow corner, because the finish stage's third pass routed every signal
net again after its limit check. The clip revision failed ``frozen`` on
``clock_tree``, because its ECO stage moved one of the base's clock leaf
buffers by 3.36 um. The two revisions also came from two ``make`` runs at
two commits.

2 Change
========

- ``flow/eco_cap.tcl`` (``4fc7af3``), the last step of ``make finish``:
  each driver over 90% of a slew or capacitance limit at the slow corner,
  on the finish stage's extraction, gets a buffer beside it for all its
  loads; only the touched nets are routed again; the stage extracts the
  written database and stops if a limit or timing is missed.
- ``flow/clip_eco.tcl`` (``d34fefa``): the cause of the moved buffer was
  found in run r29's ECO log. After its setup repair had stopped twice on
  GRT-0703, the ECO closed the incremental route, and that legalized every
  cell of the block (83,238), moving 112 base cells, the clock leaf buffer
  among them. The unchanged cells are now LOCKED while the route is closed
  and opened again (``lock_unchanged``, ``unlock_cells`` in
  ``flow/eco_procs.tcl``). ``clip_eco.tcl`` and ``clip_last.tcl`` also stop
  before writing a database if a base cell that drives a clock net has
  moved, changed master or gone (``check_clock_cells``).
- ``signoff/pending`` (``b7c0eed``): the two rows of run r29's misses are
  removed. The sign-off command fails a row under which nothing fails;
  a trial ``--only electrical`` run on the mended base showed it
  (``fail pending/capacitance/*: nothing fails under the pending row``).

3 Tests of the new checks
=========================

==============================================  ===================================================
test                                            result
==============================================  ===================================================
``tests/flow/clock_cells_test.sh`` (``BAD=1``)  passes on run r29's base ``6_final.odb`` against the
                                                clip's snapshot of it; fails on run r29's clip
                                                ``6_1_eco.odb`` on ``clkbuf_leaf_65`` (2377.44 ->
                                                2380.8 um), as expected (``clock_cells_check.txt``)
``tests/flow/eco_cap_fail_test.sh``             on run r29's base with ``clk_core`` 0.8 ns shorter,
                                                ``eco_cap.tcl`` buffers the pin and stops with
                                                ``timing missed after the load split``
                                                (``eco_cap_fail_test.txt``)
==============================================  ===================================================

Both need routed databases and are not part of CI.

4 Build
=======

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of
``b7c0eed`` beside the lock, from an empty build folder, at 8 threads,
from 18:53 to 23:44 (the base's GDS at 21:32, the clip's at 22:09). The base's stages up to detailed routing repeat run
r29's: ``5_route.odb`` is byte-identical (same MD5), and the finish
stage's three passes end at the same slack. Then:

.. code-block:: text

    after the last repair, pass 3 setup    0.367 ns   hold    0.020 ns
    before the load split        setup    0.367 ns   hold    0.020 ns
    load split: u_control.run_cell_id[10]/Q
    drivers near a limit: 1 pins listed, 1 buffered
    after the load split         setup    0.367 ns   hold    0.020 ns
    slew and capacitance violators left: 0

The clip ECO on that base stopped on GRT-0703 twice in its setup repair,
as in run r29, and its third repair by sizing alone then ran with the
base's unchanged cells locked: the route's legalization moved 268 cells
where run r29's moved 83,238.

.. code-block:: text

    setup repair stopped (GRT-0703), again without rebuffering
    setup repair stopped again (GRT-0703), a third time by sizing alone
    after setup repair, placement setup    0.384 ns   hold   -0.002 ns
    clip_eco: no clock cell of the base changed
    extracted: setup 0.129 ns, hold 0.018 ns
    clip_last: no clock cell of the base changed
    extracted after last repair 1: setup 0.129 ns, hold 0.021 ns
    cells added 304, base cells resized 29, moved 17
    round 1: setup and hold met, last round

5 Results
=========

Both revisions passed sign-off in the one ``make signoff`` run
(``signoff_otdoa_rx.txt``, ``signoff_otdoa_rx_clip.txt``):

.. code-block:: text

    SIGNOFF PASS otdoa_rx: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS otdoa_rx_clip: 30 passed; not applicable: rebuilt, levels, faults, record

The clip revision's ``frozen`` check reads ``clock_tree: 0 changes`` (15
changes allowed by ``frozen.except``, the new flops), and its own goal
counts 46 changed base cells (29 resized, 17 moved; at most 400). Every
own check of both revisions passed (``own_checks_otdoa_rx.txt``,
``own_checks_otdoa_rx_clip.txt``), and so did the clock reports
(``clock_report.txt``, ``clip_clock_report.txt``).

==============================================  ==================  ==================  ==================  ==================
figure                                          1.2 base, r29       1.2 clip, r29       1.2 base, r30       1.2 clip, r30
==============================================  ==================  ==================  ==================  ==================
setup slack, slow corner (ns)                   +0.367              +0.068              +0.367              +0.129
hold slack, fast corner (ns)                    +0.020              +0.018              +0.020              +0.021
worst port register from the mean, slow (ns)    0.290               0.288               0.290               0.284
clock pin slew, typical (ps)                    120                 148                 120                 148
core clock spread, slow / fast (ns)             0.809 / 0.368       0.798 / 0.366       0.809 / 0.368       0.803 / 0.364
synthesized cells                               60,824              61,649              60,824              61,649
flops                                           7,276               7,291               7,276               7,291
power, sign-off check (mW)                      18.74               18.81               18.74               18.81
power with the SRAMs by state (mW)              21.10               21.17               21.10               21.17
DRC run time (s)                                4,578               5,039               4,420               5,268
verdict                                         FAIL, 29            FAIL, 29            PASS, 30            PASS, 30
==============================================  ==================  ==================  ==================  ==================

The SRAM figures are ``scripts/sram_power.py`` on each sign-off folder
(``sram_power_otdoa_rx.txt``, ``sram_power_otdoa_rx_clip.txt``). The
pictures (``final.png``, ``clip_final.png``) are drawn from the run's
``6_final.def`` files by ``flow/picture.py``. The clip's spare report
(``clip_spare_report.txt``) shows the same four combiner spares in use as
in run r29.

Both sign-off runs report the same mutant survivors as run r29: base
mutant 1 (lane 1's accumulate enable stuck at 1, review row P7) and 103
(``rtl/hop_equalizer.sv`` line 849), and in the clip revision also 13
(``u_writer.u_clip_ack_receiver.delayed`` inverted). ``make mutant-proof``
(part of the own checks, ``MUTANT PROOF PASS``) proves that 13 and the
equalizer's case match stuck at 1 (``idle_match_stuck_1``) change no
output after a reset; mutant 1 has no proof (review row P7).

6 Release runs
==============

``signoff run --release`` ran in the recording run's clone after each
revision's figures were committed there (``ccd9aab``, ``5db58c7``), each
with ``--out`` of its own. The base's (``release_otdoa_rx.txt``, 6 jobs)
ended ``SIGNOFF PASS otdoa_rx: 31 passed; not applicable: rebuilt,
levels, faults``, with ``record`` passing 18 of 18 figures; its DRC took
1,368 s. The clip revision's (``release_otdoa_rx_clip.txt``, 8 jobs) ended
``SIGNOFF PASS otdoa_rx_clip: 31 passed; not applicable: rebuilt, levels,
faults``, with ``record`` passing 19 of 19 figures; its DRC took 1,260 s.


7 Not done or not checked
=========================

- F5 (the hop stitch moves the first path of a two-path channel) stays
  open: ``make stitch-case`` fails, as in run r29, and the row stands in
  ``signoff/pending`` as the project's own.
- The reset race bench runs in RTL simulation only; sign-off's gate-level
  runs take the design's own bench.
