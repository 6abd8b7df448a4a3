=============================
Friedberg-PRE design review
=============================

1 Scope
=======

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it. Each finding below was worked as a concrete
failing case, and the plan or the specification was changed where a fix is
given. A second set of cases (S1 to S6) came from a later reading of the plan
and the requirements. The last column names the testbench run (``test=NAME``)
or the run record in ``runs/`` that covers the finding.

2 Findings
==========

The findings of the plan review are listed below.

=====  ====================================================  ========  ================================================================  =====================================
id     failing case                                          severity  fix or reason for none                                            covered by
=====  ====================================================  ========  ================================================================  =====================================
R1     A reset of one domain alone leaves the other side of  high      Every crossing is cleared by either domain's reset through the    ``test=reset_core``,
       a crossing stale: 23 stale FIFO entries popped, a               domain links, with a third flop before every compare so the       ``test=reset_ahb``, ``test=reset_dm``
       done toggle seen as an event, no ERROR possible.                link falls first. ``dm_ready`` stays low until both FIFO sides
                                                                       are up.
R2     Bin 255 at three lanes needs three words in one       high      Each combiner bank holds 192 contiguous subcarriers, and each     ``test=workload`` (FIGURE
       cycle, so the profile takes 49,536 cycles.                      lane has a second operand select for its own bank in the last     profile_cycles), profile compared
                                                                       pass. The design is built with two lanes, which need no split;    with the model
                                                                       the split stays in the RTL for three lanes and is not exercised
                                                                       by the testbench.
R3     Registers at the bank inputs make the capture read    medium    The read address goes from the reader's register to the macro     assertions in ``bank_mux`` and
       five cycles against a bound of four.                            pins with no register between.                                    ``delay_sweep``, placed slow-corner
                                                                                                                                         timing of both paths
R4     SRAM input hold at the slow corner (0.85 to 0.99 ns)  medium    Each macro is clocked about 0.5 ns before the earliest register   hold at slow and fast corners on every
       is not budgeted, about 1,200 delay cells.                       on its read and write paths, and the remaining delay cells are    macro pin, ``cts_sram_clock.txt`` of
                                                                       in the cell budget.                                               each run
R5     48-bit lane accumulators wrap on a full-scale bin.    medium    50-bit accumulators and bin-255 adder; the power scaling is       ``test=full_scale``
                                                                       POWER_SHIFT with saturation to 16 bits.
R6     A synchronized AHB reset loses the write in the       medium    ``ahb_hresetn`` is used directly and timed by recovery and        ``test=reset_ahb``
       first cycle after release.                                      removal against the AHB input budget.
R7     Synthesis ties the test enable of inserted clock      medium    The synthesis script connects every inserted gate's test enable   ``scripts/scan_flush.sh``, shift
       gates low, so flops miss shift clocks.                          to ``scan_en``.                                                   through every chain
R8     The ECO clip bit has no crossing and no spare room    medium    The ECO carries the clip event by its own toggle and              runs r18, r21 (sign-off of
       at the register file.                                           synchronizer; spares and free sites are kept at the register      ``otdoa_rx_clip``: crossings,
                                                                       file, the capture writer and the combiner.                        bench ``test=clip_*``)
R9     Cell area and flop count are under-estimated.         low       The plan assumes 0.60 mm2 and about 6,000 flops, and the outline  first synthesis run record
                                                                       is derived from the first synthesis.
R10    The cells limit is twice the estimate.                low       No change: the estimate moves by half with synthesis settings,    first synthesis run record
                                                                       and the limit is a ceiling against growth.
R11    Two resets are not on the west edge.                  low       No change: each reset goes with the interface of its domain.      floorplan check in CI
=====  ====================================================  ========  ================================================================  =====================================

3 Second review
===============

The cases of the second reading are listed below with their outcome.

=====  ====================================================  ========  ================================================================  =====================================
id     failing case                                          severity  fix or reason for none                                            covered by
=====  ====================================================  ========  ================================================================  =====================================
S1     Occasions are summed without a common phase           high      From the second occasion on, hop 0's pilots are correlated with   ``test=occasion_flip``, model test
       reference, so a half-turn carrier phase between two             the stored sums and the whole occasion is turned by the phase of
       occasions cancels the path.                                     the correlation (specification, section 4.5).
S2     A foreign reset clears crossing flops asynchronously  medium    A foreign reset reaches a domain only through its link, which is  ``test=reset_core``,
       under running logic, so state machines can capture              synchronized, and clears the crossing flops and closes the port   ``test=reset_dm``
       a change inside their setup window.                             synchronously.
S3     A reset of one domain during capture shifts the       medium    Any single-domain reset aborts the measurement and sets ABORTED   ``test=reset_dm``,
       stored elements or leaves the block busy.                       where the register file survives; the writer then waits for hop   ``test=reset_core``
                                                                       0, symbol 0 of a new measurement.
S4     Combiner words that a pilot pattern never writes      medium    The three combiner banks are cleared in parallel (192 cycles)     ``test=cell_change``
       keep the previous cell's sums.                                  before the first occasion of every measurement.
S5     Elements captured while a sweep runs belong to a      low       Capture only for a running measurement, starting at hop 0,        ``test=stalls``
       measurement that cannot have started yet.                       symbol 0 after the start has reached the core; every other
                                                                       element is accepted and discarded (interface, section 5).
S6     The clip toggle can lose an even number of clip       medium    The clip revision (``eco/clip.patch``) keeps a pending clip       ``test=clip_burst`` on the clip
       events that follow each other closely.                          flag in ``clk_core`` and sends a new toggle only after ``hclk``   revision (runs r18, r21: RTL, synth.
                                                                       has acknowledged the last (specification, section 8). It is       and final netlists of
                                                                       built in the patch, not in the base revision.                     ``otdoa_rx_clip``)
=====  ====================================================  ========  ================================================================  =====================================

4 Known weaknesses
==================

The weaknesses below were found by the model's delay sweeps, by the mutant
check, by the released cases or by reasoning. None has a fix in this
revision.

=====  ================================================================  ===============================================
id     weakness                                                          evidence
=====  ================================================================  ===============================================
W1     The stitch step is estimated from second-order sums of one hop    ``model/stitch_cases.py --statistics --snr 6``
       pair, so it is noisy at low SNR and is pulled by a few outlying   and ``--snr 0`` (random hop phases, 200
       pilots, which the power weighting favours. Single paths are       channels each) give the counts at the left; the
       missed by more than one bin in 16 of 200 channels at eight hops   release 1.1 stitch missed 98 and 88 single
       and 6 at four at 0 dB (none at 6 dB); two paths 10 to 60 bins     paths at 6 dB
       apart in 21 and 20 of 200 at 6 dB, 59 and 69 at 0 dB.
W3     The occasion phase aligns hop 0 only; at low SNR the later hops   model: ``occasion_flip`` at 60 bins and 3 dB
       of different occasions add less than coherently.                  gives 1.3 times one occasion's peak, not 4
W4     The carrier offset is estimated per hop and is noisy at low SNR.  model: theta spread of about +-500 at 3 dB
W5     The PRS pattern leaves an alias 18 dB down, 170.67 bins before    model
       the path, which a low THRESHOLD can take as the first path.
W6     The 24-bit combiner wrap and the 50-bit reach of the lane         arithmetic: sums stay below 2^20 with 15
       accumulators can't be reached from the demodulator port.          occasions; ``full_scale`` reaches 2^40
W7     Mutant 104 survives the mutant check, and no port sequence can    mutant check of ``signoff`` (survivor 104 of
       reach it. In ``rtl/hop_equalizer.sv`` line 791, the match of the  this draw); ``make mutant-proof``
       IDLE arm of the sequence case (``if (start)``) is stuck at 1 in   (``scripts/mutant_proof.py``, SymbiYosys with
       the mux tree of ``hop``. DRAIN's arm comes first in that tree,    ABC's PDR): the start is proved to come only in
       so a start clears ``hop`` in every state but DRAIN. The only      IDLE, and fails when it is free; the changed
       start is ``eq_start`` of ``measurement_control``, raised on the   copy is proved equal to the RTL, with ABC's
       step from CAPTURE to EQUALIZE. The control is in CAPTURE only     scorr ahead of PDR, and a start that sets
       while the equalizer is idle, and every other way back to IDLE     ``hop`` to 1 fails, as it must; the descrambler
       passes the ``abort`` pulse, which idles every unit, or the core   mutant, which is not in this draw, passes all
       reset. A start therefore reaches the equalizer only in IDLE,      12 runs when written into a copy of the RTL
       where both versions clear ``hop``. A bench cannot kill the
       mutant, because the extra benches of ``signoff`` instantiate the
       top and no bench may drive inner signals. The proof has two
       parts. With the RTL of ``measurement_control`` and
       ``hop_equalizer`` and every other input free, a start comes only
       in IDLE. With a start let through only in IDLE and every input
       free, the changed equalizer gives the same outputs as the RTL in
       every step after a reset (registers without a reset start at
       zero in both copies). An earlier draw also left
       ``rtl/descrambler.sv`` line 181 (``if (load)`` stuck at 1 for
       ``position``). ``position`` then follows ``start_index`` every
       cycle, which equals the loaded value whenever it is read,
       because ``load_hop`` changes only in the cycle of a load and
       ``seq_offset`` only between measurements. The capture writer
       left armed by an abort (``rtl/capture_writer.sv`` line 140,
       ``armed <= 1'b0`` inverted) was a third survivor and is caught
       by ``test=abort_window``.
W8     The worst occasion takes 3,927 of the 4,608 equalizer cycles.     ``make equalizer-cycles`` (workload, full_scale,
                                                                         occasion_flip, cell_change, crs)
W9     The bin-255 split is built for three lanes but not exercised by   the lane unit bench checked it against the model
       the committed testbench at two lanes.                             at 2, 3 and 4 lanes; that bench is not kept
W10    One mutant survives the mutant check of the clip revision, and    mutant check of ``signoff`` on the clip
       no port sequence can reach it: ``rtl/toggle_receiver.sv`` line    revision (survivor 13 of its draw);
       23, ``u_writer.u_clip_ack_receiver.delayed`` inverted. Inverted   ``make mutant-proof`` (``scripts/mutant_proof.py``,
       at its output or at its input, the register differs from the      SymbiYosys with ABC's PDR): both readings are
       original only until the first edge of the writer's gated clock    proved equal in every step after a reset, and
       after a reset, and ``event_pulse`` passes it only while           ``delayed`` stuck at 0 fails, as it must. With
       ``host_up`` is high. ``host_up`` comes from two-stage             ``~host_up`` taken out of the harness's wake
       synchronizers under the same reset, so it stays low for at least  term, both readings fail: the proof rests on
       two core clock edges, and the writer's clock gate is open while   that term of ``capture_writer``'s clock gate
       it is low (``~host_up`` is a term of its wake). A test cannot
       kill the mutant; the proof's harness (``tests/formal/``) keeps
       the link, the gate and the receiver of the RTL and leaves every
       other input free.
W11    Two released cases, whose stimulus and registers stay fixed,      ``model/test_model.py``
       miss with the predictor stitch. ``clip_both`` reports its first   (``test_detected_path_near_planted_delay`` and
       path at 16.36 bins for 17.4 (1.04 bins): its two-hop step is      ``test_peak_below_the_power_limit``, strict
       15.6 degrees off, pulled by its planted near-full-scale pilots    expected failures for these two cases); the
       (168.3 degrees without them, 175.4 true). ``cell_change/a``'s     bench compares both cases bit for bit and
       peak bin reaches the power limit (PEAK 2^31) at its released      passes
       POWER_SHIFT 20, since the stitch now adds its hops coherently;
       its first path is 241.15 bins for 240.6.
W12    Three more mutants of the current draw survive on both            mutant check of ``signoff``, base and clip
       revisions, with no test or proof yet. Survivor 3                  (survivors 3, 97 and 103 of this draw; the bars
       (``rtl/cordic_vector.sv`` line 101, bit 12 of the zero padding    are met: base 28 of 30 and 17 of 20, clip 27 of
       of ``frame_y`` inverted) moves a vectored angle only when the     30 and 17 of 20). The reasons at the left are
       larger part of the input is below about 2^3, since the bit lands  read from the RTL, not proved. Equivalence
       12 places below the input's top bit. Survivor 97                  proofs of survivor 97 gave no verdict: on two
       (``rtl/stitch_predictor.sv`` line 458, ``abort || clear`` stuck   copies of the predictor (as for W7) in 10
       at 0 in the logic of ``moment_shift``) lets ``moment_shift``      minutes, and on two copies
       load in the SHIFT phase under an abort or a clear; every solve    of the predictor alone, every input free, in
       passes SHIFT again before the shift is used. Survivor 103         40 minutes with ABC's PDR, with or without
       (``rtl/hop_equalizer.sv`` line 705, ``stitch_solve`` without a    scorr ahead of it, where the must-fail change
       reset) leaves a solve pulse caught by a reset to reach the        (the shift loaded one higher) gave none
       predictor at the next start, in hop 0, where the solve only       either. A case of a single path at six LSB
       copies sums that the hop's estimate pass clears and the next      (symbol correlation below 2^12) did not kill
       solve overwrites.                                                 survivor 3 in a trial.
W13    Three or more paths are not predicted exactly by the two-tap      ``model/stitch_cases.py --statistics --paths
       stitch (specification 4.5, step 3), so the step is off and the    three``: the counts at the left, with hop
       first path can move. Without noise, three-path channels (paths    phases none and random alike; ``--stitch
       10 to 60 bins apart, the first at 0.6 or 1.0 of the second, the   true`` gives 0 of 200 at both; the two cases
       third 0.3 to 1.0 of it, random identities, SEQ_OFFSET and hop     at the left were run on the model, which the
       phases) are reported more than one bin off in 24 of 200 at        bench holds bit-exact to the RTL; neither is
       eight hops and 27 of 200 at four: by 1.0 to 4.5 bins, and two at  a bench case
       each hop count by taking a later path (42 to 53 bins off). The
       same channels with each hop's true phase are all within one bin.
       Eight hops, CELL 0x0003_04D2, DETECT 0x0000_1480, three equal
       paths at 40, 90 and 150 bins without noise: PATH bin 36,
       fraction 21 (bin 40 with the true hop phases).
=====  ================================================================  ===============================================

5 Review of the low-power revision
==================================

The plan for the low-power revision (release 1.1) was read against the
released design and the sign-off rules. Its findings are listed below.

=====  ====================================================  ========  ================================================================  =====================================
id     failing case                                          severity  fix or reason for none                                            covered by
=====  ====================================================  ========  ================================================================  =====================================
P1     The record check allows 2%, so every sign-off run     high      ``otdoa_rx:record`` and ``otdoa_rx_clip:record`` stood in the     the pending rows; run r23's sign-off
       after a real power change fails on ``record`` and               pending list while the figures moved. The pending list was        run (record fails on power only); run
       not on the goal alone, and ``--release`` records                emptied before the recording run, since with ``--record`` the     r27's recording run (SIGNOFF PASS on
       nothing.                                                        record check passes and a row with nothing under it fails. One    both, 30 checks each) and its release
                                                                       ``make signoff`` with ``--record`` from an empty folder renewed   runs
                                                                       ``runs/signoff.csv``, and ``--release`` then passed on both
                                                                       builds.
P2     Leaves filled to the fanout limit of 8 take the free  high      The tree stage merges and sizes leaves everywhere but at the      ``make eco-room`` at the tree stage of
       pins that the clip change needs at the combiner and             capture writer, combiner and register file, which keep their      each candidate and on run r23's final
       register file, and the clip revision's frozen tree              leaves, free pins and drive as built (``flow/cts.tcl``).          database; ``make clip`` on run r23
       allows no new or resized clock buffer.
P3     Removing the balancing pads breaks the spread, hold   high      The pads stay, sized to their loads. Every candidate was judged   the candidates' tree-stage reports and
       and gating setup, and shift hops between branches               at the tree stage by spread, hold buffers, setup and the clock    estimates (run r23); ``slack`` and
       need hold cells.                                                power estimate with the workload's gate activity. Sizing the      ``clocks`` of run r23's sign-off run
                                                                       inner levels as well took 729 pads and 865 hold buffers and was
                                                                       dropped; in run r24 buffers inside the gated trees spread the
                                                                       registers by 0.72 to 0.80 ns and stayed buf_8.
P4     RTL changes break ``eco/clip.patch`` or the ECO's     medium    The SRAM wrapper and delay lane changes stay out of the four      ``make clip`` and the clip sign-off
       ties to named base registers, and the combiner's                files that the patch touches. The combiner's inner clock gate     run on the new base; the clip bench,
       read-add-write path holds the clip's saturation at              (P8) is in one of them, so the patch was rebased in the same      coverage and mutants on the rebased
       +0.076 ns.                                                      commit, and it applies with no fuzz. The ECO's ties name the      patch; the base's and the clip's
                                                                       same registers. The ECO script's fanout trace stops at scan data  slack in run r26's sign-off runs
                                                                       inputs, where the new base put a hold buffer on the result        (base +0.169 ns, the read-add-write
                                                                       register's chain link. The finish stage keeps 0.3 ns more setup   path above it; clip +0.060 ns, and
                                                                       margin at the combiner's result registers, and the clip's ECO     -0.041 ns rebuilt in run r26b) and in
                                                                       stage 0.8 ns (run r26).                                           run r27b's (clip +0.051 ns)
P9     Each finish pass and each clip round routes every     medium    Clip steps: since commit ``36f8dcb`` the clip's ECO stage and     runs r25 and r26 (finish passes and
       signal net again, so the last pass or round leaves a            rounds route only the nets they touched                           rounds in their records); runs r27a
       database that its own repair never saw: in run r25 a            (``flow/eco_route.tcl``), and every other wire stays as the base  and r27b (the clip's stage and rounds
       clip round read -0.068 ns and left -0.115 ns, and in            routed it; on run r26's base the stage and both rounds printed    on r26's base);
       run r26 a finish pass with two clock buffers resized            the same figures at 6 and 8 threads. A round's repair still       ``tests/flow/clip_rounds_test.sh`` (7
       went from +0.006 to -0.026 ns of hold.                          counts no wire on the nets it changes (EST-0027), so a round can  cases, seen to fail with the restore
                                                                       still land worse than it read (run r27a, round 1: -0.093 to       taken out)
                                                                       -0.154 ns); the best-round rule (``flow/clip_rounds.sh``) stays.
                                                                       Base: the finish passes still route every signal net, with
                                                                       margins where the noise lands: 20 ps of hold in every pass, 0.1
                                                                       ns on port paths, 0.3 ns of setup at the combiner's result
                                                                       registers. Routing only the touched nets was not tried on the
                                                                       base.
P5     ``make signoff`` empties the base build folder, so    medium    Release 1.0's floorplan is committed as a DEF written by          ``frozen`` of run r23's sign-off run;
       no release 1.0 database exists to compare the new               ``scripts/write_start.tcl``. The base configuration's             ``make compare-start``, seen to fail
       base with.                                                      ``[frozen]`` keeps ports, pins, pin order and outline against     on a macro moved one site
                                                                       it, and ``scripts/compare_base.tcl`` compares macros, grid and
                                                                       supply pins with it.
P6     Without the lane's copy stage, the last profile       low       Accepted. ``SWEEP_CYCLES`` counts reads and stays 73,728, and     the released bench on the RTL
       write and ``done`` come one cycle earlier, and an               the profile is complete when ``done`` rises, as before. An abort  (``abort_window``, ``busy``,
       abort in that cycle finds the sweep finished.                   after ``done`` finds nothing to stop, as after any sweep.         ``workload``)
P7     The changed lane source changes the mutant draw, and  low       Listed. The enable only blocks cycles in which the accumulators   mutant check of run r24's sign-off
       the accumulate enable of lane 1 stuck at 1 survives.            are cleared before their next use: reads run back to back in a    (survivor 1 of the draw); no proof
                                                                       sweep, ``operand_first`` clears them ahead of every bin, and the  was run
                                                                       sweep clock stops between sweeps. No port sequence can tell.
P8     The combiner's inner clock gate stops a register      medium    The banks, ``read_pending`` and ``bank_rd_data`` stay on the      the released bench on the RTL;
       that the sweep's reads need, or one whose next                  outer gate. The inner gate's enable lacks only ``sweep_rd_en``    ``make mutant-proof``
       value differs from its own while the sweep reads,               and ``read_pending``. In those cycles the combiner is idle (its   (``combine_gate_open`` passes,
       and its enable stuck at 1 survives the mutant draw.             assertion), and every inner register would load its own value,    ``combine_wake_no_idle`` fails);
                                                                       but for the four product registers after a reset in the middle    coverage and mutants on the RTL
                                                                       of a correlation. Those are added only once a correlate has
                                                                       loaded them again. The proof compares every output and every
                                                                       bank input with the one-gate combiner, the banks cut out.
=====  ====================================================  ========  ================================================================  =====================================

6 Review of the all-metal fix
=============================

The plan for release 1.2, change order M1 on the base's metal layers and
the clip revision on that base, was read against the released design, its
ECO scripts and the sign-off rules. Its findings are listed below.

=====  ====================================================  ========  ================================================================  =====================================
id     failing case                                          severity  fix or reason for none                                            covered by
=====  ====================================================  ========  ================================================================  =====================================
E1     The clip ECO counts every ``spare_<unit>_*`` cell     high      A spare is free only while every input sits on its own tie net    ``tests/flow/spare_report_test.sh``
       but the ties as free and takes the first one of the             and its output has no net (``flow/spares.tcl``). The clip ECO     (7 cases, a rewired and a moved
       right master within 50 um. On the metal-fixed base,             offers only free spares, and the metal ECO keeps its spares and   spare fail); ``make clip-spares`` on
       a register-file spare that the fix wired would lose             their nets dont_touch. The spare report uses the same rule and,   the clip revision of run r28 against
       its inputs and drive the clip's net, leaving the                given a reference database, fails where a spare that the          ``otdoa_rx_m1``; ``structure`` and
       fix's net undriven: the clip revision would fail                reference used has other pins, master or place.                   ``equiv`` of ``otdoa_rx_clip_m1``
       ``structure`` and ``equiv``.
E2     The touched-net routing runs the diode repair         medium    ``flow/metal_eco.tcl`` routes the touched nets with a step of     ``tests/flow/metal_eco_test.sh``
       whenever the antenna check reports a violation (14              its own that never inserts a cell. A violation gets a jumper to   (9 cases: a long net on a spare
       diodes in run r27's clip, 23 in run r25's). A diode             a higher metal beside the gate (``repair_antennas                 input ends clean with no new cell;
       is a new instance, so the metal stage would stop or             -jumper_only``); one that stays stops the stage with the net's    a new and a moved cell and an
       change the base layers.                                         name. The stage compares every instance, master, place and        undriven long net stop the stage);
                                                                       orientation with its start after the patch, after routing and     ``antenna`` and ``frozen`` of
                                                                       in the written database.                                          ``otdoa_rx_m1`` (run r28)
E3     With ``--record`` the record check compares           medium    The new revisions' record rows stand in ``signoff/pending``       the recording run with an empty
       nothing, so a pending record row has nothing under              while figures move, and the pending list is emptied in the        pending list, then ``--release`` on
       it and fails, and both revisions would end SIGNOFF              commit that the recording run builds. Every stage and check was   both revisions
       FAIL. The build takes about 4.5 hours, so a second              tried on the working build first (run r28).
       attempt does not fit one session.
=====  ====================================================  ========  ================================================================  =====================================

7 Faults mended in release 1.2
==============================

The faults below were found in release 1.1's RTL and flow after its
release. Each has a test that fails on release 1.1's RTL or flow and passes
on release 1.2's; F5's test also fails on release 1.2 as first released
(commit ``5db58c7``), whose stitch was still that of release 1.1.

=====  ====================================================  ========  ================================================================  =====================================
id     failing case                                          severity  fix or reason for none                                            covered by
=====  ====================================================  ========  ================================================================  =====================================
F1     A core reset while a result, an abort report or       high      The core's result registers and profile read data have no         ``tests/bench/reset_race_tb.sv``
       profile data crosses to ``hclk`` hands the register             reset, so a toggle delivered before the host link falls takes     (``done_race``, ``abort_race``,
       file zeros: DONE with no path, an abort read as                 the values of its own report.                                     ``profile_race``), an extra bench of
       DONE, or a profile read of 0 with an OKAY response.                                                                               both revisions
F2     At the reset THRESHOLD a sidelobe of a clean path     high      The first path must also exceed an eighth of the strongest bin    ``tests/fixes/sidelobe_5`` and
       is taken as the first path from five hops up (85                (specification 4.8). A first path more than 9.03 dB below the     ``sidelobe_8`` (extra bench runs);
       to 144 of 200 delays at five to eight hops).                    strongest bin is no longer reported.                              ``model/fault_cases.py --sweep``
F3     ``dm_ready`` stays high for up to three ``clk_dm``    high      A copy of ``rst_core_n`` synchronized to ``clk_dm`` clears the    the released bench's first-edge
       edges after ``rst_core_n`` is asserted, and the                 ``dm_ready`` register at once.                                    check; ``dm_ready`` run of the reset
       elements taken there are dropped.                                                                                                 race bench
F4     The slow and fast hand-off SPEFs and timing models    medium    Each corner's SPEF is written with sign-off's scaling (1.12 and   ``tests/flow/handoff_rc_test.sh``;
       carry nominal RC, while sign-off scales the                     0.88 times the capacitance, ``flow/rc_scale.tcl``), and its       ``make handoff-rc`` on both
       capacitance.                                                    timing model from it.                                             revisions
F5     The hop stitch moves the first path of a two-path     high      Each hop is carried across its boundary by a two-tap linear       ``tests/fixes/stitch_8`` (extra bench
       channel (bin 31 for 40 at eight hops; 160 of 200                predictor, forward from hop h - 1 and backward from hop h         run of both revisions, bin 40);
       two-path channels 10 to 60 bins apart off by more               (specification 4.5 step 3, ``rtl/stitch_predictor.sv``), which    ``model/stitch_cases.py --statistics``
       than one bin at eight hops, without noise).                     is exact for one path and for two at any spacing.                 (none of 200 off at four and eight hops)
=====  ====================================================  ========  ================================================================  =====================================
