=====================================================================
Run 31: the hop stitch by two-tap linear prediction, both revisions
=====================================================================

1 Cause
=======

Release 1.2 as first released (commit ``5db58c7``, run r30) kept release
1.1's hop stitch, which joins the edge sums of neighbouring hops and
restores twice the hop's mean subcarrier slope. That is exact only where
the channel's phase is linear over a hop. With two paths it puts a phase
step into every hop: ``tests/fixes/stitch_8`` (eight hops, equal paths at
40 and 100 bins, no noise) read PATH bin 31, fraction -1, for bin 40, and
in the reference model 160 of 200 two-path channels (10 to 60 bins apart)
were reported more than one bin off at eight hops. The released cases'
expected results, which encoded that stitch, were released from the lock
for the mend; their stimulus and registers stay locked.

2 Change
========

- ``rtl/stitch_predictor.sv`` (new, ``1f8de9e`` to ``6f45f1f``) and
  ``rtl/hop_equalizer.sv``: specification 4.5 steps 1 and 3 as changed.
  Each estimate pilot holds the product engines for two cycles; the
  predictor takes one complex product in each (lag, far or cross) and the
  pilot's power in the first, with three multipliers for the products and
  two for the squares. After the estimate pass it solves the step while C
  is vectored: the two hops' sums, their normalization, eleven products for
  the coefficients, their normalization, eight products for the step, then
  the CORDIC vector. The L, U and D vectors and their sums are gone.
- ``model/otdoa_model.py``: only the predictor stitch. ``model/gen_cases.py``
  keeps the released cases' THRESHOLD and POWER_SHIFT
  (``RELEASED_DETECT``), so that the cases built again keep their stimulus
  and registers byte for byte; the expected results of the fifteen
  released cases, of the fix cases and of the M1 sequence copies are
  written again by the model.
- ``tests/fixes/stitch_8`` is an extra bench run of both sign-off
  configurations; the stitch row of ``signoff/pending`` is removed.
- ``scripts/check_floorplan.tcl``: the outline is frozen and the
  floorplan's utilization, which follows the RTL, is held below 62%
  (58.7% here, against 52.1% before).
- ``scripts/mutant_proof.py``, ``tests/formal/equalizer_hop_proof.sv``: the
  predictor is cut out of both equalizer copies of the proof of survivor
  104 (its outputs driven alike, its inputs compared); with it inside, the
  proof gave no verdict in 600 s.
- ``tests/bench/equalizer_cycles.sv``, ``tests/bench/run_equalizer_cycles.sh``
  (``make equalizer-cycles``): equalizer cycles per occasion against the
  4,608 of the interface specification.

3 Tests
=======

All on the RTL of ``6f45f1f`` (the predictor as laid out), with the
released cases' expected results written by the model:

=================================================  ========================================================
test                                               result
=================================================  ========================================================
``signoff run ... --only design,bench``, base      PASS, 17 of 17 items (the 12 runs of the released bench)
``signoff run ... --only design,bench``, clip      PASS, 17 of 17 items
``signoff run ... --only coverage,mutants``, base  PASS: 98.7% of lines and 97.5% of branches; mutants 28 of
                                                   30 and 17 of 20 (survivors 1, 3, 97, 103, 104)
``signoff run ... --only coverage,mutants``, clip  PASS: 98.8% and 97.5%; mutants 27 of 30 and 17 of 20
                                                   (survivors 1, 3, 13, 97, 103, 104)
``make stitch-case``                               PASS: PATH 00010028 (bin 40), profile bit for bit
``make equalizer-cycles``                          PASS: at most 3,927 core cycles an occasion (workload
                                                   occasions 1 and 2; 3,679 for occasion 0), against 4,608;
                                                   with the limit set to 3,000 it fails, as it must
``make mutant-proof``                              PASS after the predictor was cut out of the equalizer
                                                   proof (``idle_match_stuck_1`` 134 s, ``start_sets_one``
                                                   fails in 298 s)
``make xstate``                                    PASS (8,935 checks) once ``bwmuxmap`` was added to
                                                   ``scripts/xstate_sim.sh``; without the reset it fails
``model/test_model.py``                            185 passed, 2 strict expected failures (``clip_both``'s
                                                   path, ``cell_change/a``'s peak)
``model/stitch_cases.py --statistics``             no two-path or single-path channel more than one bin off
                                                   without noise, at four and eight hops, PRS and CRS (200
                                                   each, hop phases none or random); the released stitch
                                                   missed 160 of 200 two-path channels at eight hops
=================================================  ========================================================

With noise (random hop phases, 200 channels each, ``--snr 6`` and
``--snr 0``): single paths are off in 0 and 0 channels at 6 dB and 16 and 6
at 0 dB (eight and four hops); two paths in 21 and 20 at 6 dB and 59 and 69
at 0 dB. The released stitch missed 98 and 88 single paths and 149 and 147
two-path channels at 6 dB (the same draws, run with the released model).

The released cases' first paths with the new stitch, against the delay of
the first path each was generated with: ``workload`` 23.88 (23.6), ``crs``
63.38 (63.2), ``full_scale`` 170.27 (170.4), ``small`` 35.02 (35.6),
``occasion_flip`` 2.84 (2.2), ``cell_change/a`` 241.15 (240.6),
``cell_change/b`` 1.13 (1.2), ``weak`` 12.50 (12.3), ``clip_i`` 41.02
(41.3), ``clip_q`` 89.51 (89.1), ``clip_both`` 16.36 (17.4, 1.04 bins
off), ``clip_outside`` 131.39 (131.2), ``clip_burst`` 55.05 (55.5),
``clip_full_scale`` 170.31 (170.4), ``clip_weak`` 12.50 (12.3).
``clip_both``'s step between its two hops is 159.8 degrees where the true
phase is 175.4; without its planted near-full-scale pilots it is 168.3
(16.77 bins). ``cell_change/a``'s peak is 2^31, the power limit, at its
released POWER_SHIFT 20 (the model's fit now gives 21).

4 Build
=======

The layout ran in clean clones beside the lock at 12 threads. Its history,
in the order of the stages:

- First start at ``5f5e219`` (02:01, clone ``rec31``, empty build folder):
  synthesis gave 85,492 cells (60,824 at release 1.2) before the solve's
  operand normalization moved to the multiplier's input; placement's worst
  ``clk_core`` path (+0.083 ns) ran from the solve phase through the
  operand decode, the 10:1 source mux, the shifter and the loading adder
  into ``operand_w``. The run was stopped at the clock tree.
- Second start at ``6f45f1f`` (02:24, same clone, emptied): the solve
  operation is chosen a cycle before its operands (80,874 cells, the
  floorplan at 58.7%). Placement +0.156 ns, clock tree +0.174 ns. The first
  global route kept three gcells of overflow (Metal2 to Metal4, one each)
  at the corners of the demodulator gap between banks B1 and B2, where
  about 400 bank mux cells had been placed, and stopped on GRT-0116.
- The same stage with 100 congestion iterations (``6982e29``) reached zero
  overflow after 66, but the repair on the global routes that follows ran
  40 minutes without progress (setup -2.995 ns and hold -0.767 ns at the
  slow corner before it, against -2.970 and -0.194 in run r30) and was
  stopped; the change was reverted (``0bd76b6``).
- Third build (``9af0e0f``, clone ``trial31``, its synthesis copied from
  the second start's folder, identical inputs): a soft blockage keeps
  global placement out of the gap above the FIFO's 70 um by the pins.
  Placement +0.127 ns, clock tree -0.061 ns (two endpoints), global route
  zero overflow at the default iterations, +0.026 ns and hold -0.159 ns
  (fast) after its repair, detailed route 0 violations.
- The ECO stage on extracted parasitics ended at setup -0.056 ns and hold
  -0.002 ns; the first finish pass at +0.101 ns and +0.031 ns, with no
  antenna violation left and one net over the fanout limit (9 for 8,
  ``place34921/X``, ``final_electrical.txt`` of that pass); the second at
  +0.058 ns and +0.031 ns, no antenna pin left.
  ``finish_pass1.png`` is drawn from that pass's ``6_final.def`` by
  ``flow/picture.py``: the gap between B1 and B2 (bottom, left of the
  middle) holds cells only by the pins.

State at the end of the session: the third of the three finish passes was running, and stopped with the session. The run was not signed
off: the sign-off command ran on neither revision, the clip change order
was not applied to this base, and no figure here is a sign-off figure. A
sign-off of this RTL needs one ``make signoff SIGNOFF_FLAGS=--record``
from an empty build folder at the commit of the floorplan change or later
(about 4 to 5 hours at 12 threads), then ``--release`` on both revisions.

Excerpts: ``place_timing.txt``, ``cts_timing.txt``,
``route_global_initial.txt``, ``route_global_timing.txt`` and
``stage_lines.txt`` (third build), ``place_timing_second_start.txt`` and
``route_congestion_second_start.txt`` (second start).
