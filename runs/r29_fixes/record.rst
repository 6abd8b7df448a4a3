==========================================================================
Run 29: release 1.2 from RTL, with change order M1 and four mended faults
==========================================================================

1 Cause
=======

Five faults of release 1.1 were found after its release (review table,
section 7). A core reset while a result, an abort report or profile data
crossed to ``hclk`` handed the register file zeros (F1). At the reset
THRESHOLD a sidelobe of a clean path was taken as the first path from five
hops up (F2). ``dm_ready`` stayed high for up to three ``clk_dm`` edges
after ``rst_core_n`` was asserted, and the elements taken there were
dropped (F3). The slow and fast hand-off views carried nominal RC (F4).
The hop stitch moves the first path of a two-path channel (F5).

F1 to F3 change the RTL, so release 1.1's taped-out base can't carry them
as a metal fix, and release 1.2 is built again from RTL with change order
M1 in the register file. Run r28's metal-only revisions were never
released.

2 Change
========

Commits ``8c4628e`` to ``1a3ce21``:

- ``rtl/measurement_control.sv``: ``res_*`` and ``pack_data`` have no
  reset, so a done or pack toggle that is still delivered after a core
  reset takes the values of its own report (F1).
- ``rtl/otdoa_rx.sv``, ``rtl/dm_fifo.sv``: ``u_dm_core_reset`` synchronizes
  ``rst_core_n`` into ``clk_dm`` (asserted at once, released by
  ``clk_dm``) and clears the ``dm_ready`` register (F3).
- ``rtl/detector.sv``: the sum pass keeps the strongest bin, and a FLOOR
  state raises the level to ``Pmax >> 3``; same cycle count (F2).
- ``flow/rc_scale.tcl``: one procedure writes each corner's SPEF with
  sign-off's capacitance scaling, for the hand-off views and the ECO
  extraction (F4).
- ``rtl/ahb_regfile.sv``: change order M1 (``eco/m1.patch`` applied).
- ``make signoff`` builds the base from RTL and the clip change order on
  it (``eco/clip_m1.patch``); both benches are the released bench with
  M1's ID and START rule (``eco/tb_m1.patch``, ``eco/tb_clip_m1.patch``),
  copied by ``eco/apply.sh``.

3 Tests before and after
========================

Each new test was run on the RTL or flow before the mend and after it.

================================================  =========================================  =========================================
test                                              before (RTL or flow of ``944c6af``)        after (this run's commit)
================================================  =========================================  =========================================
``reset_race_tb``, ``done_race`` (F1)             FAIL: 8 of 10 trials read zeros            PASS: 8 DONE with new results, 2 ABORTED
``reset_race_tb``, ``abort_race`` (F1)            FAIL: 8 of 21 trials read DONE and zeros   PASS: 21 of 21 ABORTED, results kept
``reset_race_tb``, ``profile_race`` (F1)          FAIL: 9 of 13 reads OKAY with 0            PASS: 3 ERROR, 10 the stored power
``reset_race_tb``, ``dm_ready`` (F3)              FAIL: high at 3 edges of the core reset    PASS: low from the first edge
``tests/fixes/sidelobe_5`` (F2)                   FAIL: PATH ``0001f660`` (bin 96, -10)      PASS: PATH ``00010064`` (bin 100, 0)
``tests/fixes/sidelobe_8`` (F2)                   FAIL: PATH ``00012062`` (bin 98, +32)      PASS: PATH ``00013f64`` (bin 100, +63)
``fault_cases.py --sweep 200``, THRESHOLD 4.0     85 to 144 of 200 off at five to eight      0 of 200 off at HOPS 1 to 8, PRS and CRS
                                                  hops, PRS and CRS
``tests/flow/handoff_rc_test.sh`` (F4)            nominal RC in every corner's file fails    7 of 7 cases pass
``make stitch-case`` (F5)                         FAIL: PATH ``0001ff1f`` (bin 31, -1)       FAIL, not mended
================================================  =========================================  =========================================

The reset race runs before the mends used ``rtl/`` of ``944c6af``
(``reset_race_before_after.txt`` and ``reset_race_944c6af/``). The
sidelobe cases were run on the RTL of ``944c6af`` and of ``6980293``
with the released bench; the sweeps are ``sidelobe_sweep_before.txt`` and
``sidelobe_sweep_after.txt``, the stitch statistics
``stitch_statistics_hop.txt`` and ``stitch_statistics_predict.txt``, and
the failing stitch case ``stitch_case.txt``. The released bench's restored check of
``dm_ready`` (first ``clk_dm`` edge) passes in both revisions' bench runs
of this run; it was not run on the RTL of ``944c6af``.

4 Build
=======

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of
``6980293`` beside the lock, from an empty build folder, at 8 threads.
Synthesis gave 60,824 cells and 7,276 flops (release 1.1: 61,091 and
7,274; the two new flops are the ``clk_dm`` copy of the core reset). The
base stages took from 13:41 to 15:50, as below.

.. code-block:: text

    placement                    setup    0.406 ns   hold   -0.450 ns (ideal clocks)
    clock tree                   setup    0.347 ns   hold    0.031 ns
    global route                 setup   -0.264 ns   hold   -0.092 ns
    before the ECO               setup   -0.639 ns   hold   -0.281 ns
    after the ECO, extracted     setup    0.123 ns   hold   -0.074 ns
    after the last repair, pass 1 setup    0.015 ns   hold   -0.194 ns
    after the last repair, pass 2 setup    0.410 ns   hold    0.008 ns
    after the last repair, pass 3 setup    0.367 ns   hold    0.020 ns

Pass 1's repair and reroute left 17 hold misses at the descrambler and
the detector (worst -0.194 ns at ``u_equalizer.u_descrambler.slot_factor[0]/SCD``),
which pass 2 padded; pass 3 changed 4 cells and routed every signal net
again. The global-route setup miss was the core reset's recovery path
through the test-mode select (an ``o21ai_1`` with 2.1 ns of slew), which
the ECO stage repaired.

The clip ECO then stopped in its setup repair on placement parasitics:
``repair_timing`` ended on GRT-0703 (no route segment at a pin) with
rebuffering and again without it, and the first attempt left a delay cell
unconnected (``hold35308``). ``flow/clip_eco.tcl`` now
removes such cells before each retry and, where the second attempt also
stops, renews the incremental route and repairs a third time by sizing
and pin swaps alone (``fc51cea``). With that commit pulled into the clone,
``make signoff-clip SIGNOFF_FLAGS=--record`` reran the ECO on the same
base:

.. code-block:: text

    setup repair stopped (GRT-0703), again without rebuffering
    cell left unconnected by the repair, removed: hold35308 (sg13g2_dlygate4sd3_1)
    setup repair stopped again (GRT-0703), a third time by sizing alone
    cell left unconnected by the repair, removed: hold35355 (sg13g2_dlygate4sd3_1)
    after setup repair, placement setup    0.384 ns   hold   -0.002 ns
    extracted: setup 0.069 ns, hold 0.017 ns
    extracted after last repair 1: setup 0.068 ns, hold 0.018 ns
    cells added 299, base cells resized 30, moved 112
    round 1: setup and hold met, last round

5 Results
=========

The base's sign-off run (``signoff_otdoa_rx.txt``) ended ``SIGNOFF FAIL
otdoa_rx (not signed off): 29 passed; failed: electrical``, on one pin in
both modes:

.. code-block:: text

    FAIL  electrical   17 of 19 items passed, 676 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_control.run_cell_id[10]/Q 306.2 fF (at most 300)
    PASS  slack        42 of 42 items passed, 676 s
    PASS  drc          3 of 3 items passed, 4578 s

Every own check of the base passed (``own_checks_otdoa_rx.txt``): the
shift simulation through all eight chains, the four-state simulation, the
floorplan check, the ECO room, the comparison with release 1.0's
floorplan, the register file's unit bench, the reset race bench (four
runs) and the hand-off scaling (1.12, 1.0 and 0.88 times the nominal
capacitance).

The finish stage's passes check limits before their reroute of every
signal net, and pass 3 changed four cells and routed every net again, so
the flop's wire grew past its limit after the last check. The new stage
``flow/eco_cap.tcl`` reads the finish stage's extraction, buffers each
driver over 90% of a slew or capacitance limit at the slow corner, and
routes only the nets it touched. Run by hand on a copy of this run's base
after the recording run (``eco_cap_trial.txt``), it buffered only
``u_control.run_cell_id[10]/Q`` and kept setup at +0.367 ns and hold at
+0.020 ns. Its first trial extracted in the same session before routing,
and the router then stopped on wires it read as diagonal (DRT-1010), so
the stage reads the finish stage's SPEF instead. ``signoff run --only
electrical,slack,routing,antenna,structure`` on the mended copy passed
(setup +0.367 ns, hold +0.020 ns). The stage is now the last step of ``make finish``; the whole
sign-off of a base built with it has not been run.

The clip revision's sign-off run (``signoff_otdoa_rx_clip.txt``) ended
``SIGNOFF FAIL otdoa_rx_clip (not signed off): 29 passed; failed:
frozen`` (DRC 5,039 s), on the base's clock tree:

.. code-block:: text

    FAIL  frozen       5 of 6 items passed, 361 s
            fail clock_tree: 1 changes: clkbuf_leaf_65_u_sweep.gen_lane[0].u_lane.clk (was sg13g2_buf_2 on clkbuf_5_15__f_u_sweep.gen_lane[0].u_lane.clk.X at 2377.44 585.9 R0, is sg13g2_buf_2 on clkbuf_5_15__f_u_sweep.gen_lane[0].u_lane.clk.X at 2380.8 585.9 R0)
    PASS  electrical   19 of 19 items passed, 834 s
    PASS  slack        42 of 42 items passed, 872 s
    PASS  lvs          12 of 12 items passed, 1868 s

The buffer is already at its new place in ``6_1_eco.odb``, so the ECO
stage moved it, not the last round. Its legalization moves only cells
whose master or place changed, so a repair touched it before; which one
was not found. The ECO moved 112 base cells in all (release 1.1's: 16).
The clip revision's own checks passed.

==============================================  ==================  ==================  ==================  ==================
figure                                          1.1 base, r27       1.1 clip, r27       1.2 base, r29       1.2 clip, r29
==============================================  ==================  ==================  ==================  ==================
setup slack, slow corner (ns)                   +0.169              +0.051              +0.367              +0.068
hold slack, fast corner (ns)                    +0.016              +0.016              +0.020              +0.018
synthesized cells                               61,091              -                   60,824              61,649
flops                                           7,274               7,289               7,276               7,291
power, sign-off check (mW)                      19.03               19.10               18.74               18.81
power with the SRAMs by state (mW)              21.39               21.46               21.10               21.17
core clock mean insertion, slow (ns)            5.77                -                   5.60                -
verdict                                         PASS, 30            PASS, 30            FAIL, 29            FAIL, 29
==============================================  ==================  ==================  ==================  ==================

6 Not done or not checked
=========================

- Neither revision is signed off. The base's capacitance miss needs an
  ECO on the routed database, and the clip's moved clock buffer a look at
  which ECO step moves it; both stand in ``signoff/pending``.
- The two revisions come from two ``make`` runs at two commits, not one
  ``make signoff``. No ``--release`` run was made.
- F5 stays open: ``make stitch-case`` fails (``stitch_case.txt``).
- The sidelobe level was checked on clean single paths and on the released
  cases (none changes); its cost on a weak first path beside a strong
  later one was derived, not swept.
- The reset race bench runs in RTL simulation only; sign-off's gate-level
  runs take the design's own bench.
