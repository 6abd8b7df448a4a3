=====================================================================
Run 27: clip steps route only their own nets; the recording run
=====================================================================

1 Cause
=======

Run r26b left the clip revision 0.041 ns short of setup
(``u_combiner.select_bank[0]`` to ``result_overflow[1]``). Its ECO stage
read -0.157 ns extracted, round 1 -0.041 ns, and round 2 -0.264 ns, which
the best-round rule undid. Each clip step destroyed the wires of every
signal net and routed the whole block again (``reroute_signal_nets``), so
each step moved the delays of paths that it had not touched: run r26's
clip, one orphan cell different at the start, had ended at +0.060 ns.

The base's ECO stage of run 05 had found that the router, reading a
routed database's wires, decoded pin stubs as diagonal (DRT-1010); the
full reroute dated from then. Routing only some nets had run since in the
antenna-diode step of every stage (``flow/antenna_diodes.tcl``), and a
trial on run r26b's clip database, with five buffers inserted at result
register inputs and only their ten nets stripped of wires, routed in
450 s at 4 threads with no violation left (an uncommitted trial script).

2 Change
========

Commit ``36f8dcb``: ``flow/eco_route.tcl`` routes only the nets that a clip
step touched: the nets of new, resized or moved cells, and every net whose
pins differ from a snapshot taken when the step began. Every other wire
of the base stays as routed. It fails when a net with two pins or more is
left without a wire. The clip's ECO stage (``flow/clip_eco.tcl``) and its
last rounds (``flow/clip_last.tcl``) use it; the base's ECO and finish
stages still route every signal net. The global router's incremental
mode had already removed the wires of the nets it routed again (the step
counted 519 nets touched and 0 wires left to remove).

Commit ``d089104`` emptied the pending list for the recording run (below).

3 Trials on run r26's base
==========================

``flow/clip_eco.tcl`` and ``flow/clip_rounds.sh`` ran on run r26's base
(the main checkout's build folder) with the new routing, first with 6
threads into a folder of their own (r27a), then with 8 threads as ``make
clip`` (r27b), the base's files held with ``make -o``. Both printed the
same figures:

.. code-block:: text

    ECO netlist, placement: setup -0.627 ns
    after setup repair, placement: setup 0.229 ns (repair stopped on a
    global route, GRT-0703, and ran again without rebuffering;
    hold35175 removed as unconnected)
    clip_eco: 519 nets touched, routed again (2.6 min, no violation left)
    extracted: setup -0.093 ns, hold 0.015 ns           (r26b: -0.157)
    round 1: 1 slow driver buffered, 52 cells, 102 nets touched;
             extracted -0.154 / 0.016 ns
    round 2: 11 cells, 47 nets touched; extracted 0.051 / 0.016 ns
    round 2: setup and hold met, last round
    cells added 343, base cells resized 36, moved 16

The stage and both rounds took 25 minutes with 8 threads (run r26b: about
70). Round 1 repaired the stage's worst path and left another
(``u_combiner.forward_last_write`` to ``result_overflow[1]``, through two
fanout buffers that drive 81 and 114 fF) at -0.154 ns; round 2 repaired
that.

Why a round's repair misreads its own changes was read in the round's
log: with extracted parasitics read, the resizer has no estimate for the
nets it changes (EST-0027, "Using wire load models"), so they count no
wire. Estimating placement parasitics first and reading the extraction
over them gave the resized cell's net a placement estimate, but the
following buffer insertion stopped with EST-0104 (inconsistent parasitics
state), so the rounds stay as they are.

r27b's clip then ran its views, its sign-off run and its own checks in the
main checkout (8 threads, base held). ``slack`` passed every item but the
pending setup row, under which nothing failed any more; the row left the
pending list (``d089104``). The run's other lines:

.. code-block:: text

    PASS  structure    7 of 7 items passed, 49 s
    PASS  frozen       6 of 6 items passed, 197 s
    FAIL  slack        42 of 43 items passed, 373 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under
            the pending row otdoa_rx_clip:slack:setup/func/slow_1p08V_125C:
            remove the row
    PASS  drc          3 of 3 items passed, 3972 s
    OPEN  record       15 of 19 items passed, 0 s
    SIGNOFF FAIL otdoa_rx_clip (not signed off): 29 passed; failed: slack;
    open: record; not applicable: rebuilt, levels, faults

Its figures (``report.json``): setup +0.051 ns, hold +0.016 ns (fast
corner, both modes), power 19.10 mW, clock pin slew 133 ps (r26: 148.7),
port skew 0.308 ns, 329 cells added, 3 removed, 36 resized and 16 moved
(52 against the goal's 400); the check's figure ``nets_rerouted`` reads
929.
The own checks passed: ``clip-flush``, ``clip-xstate``, ``compare-base``,
``clip-combiner`` and ``mutant-proof``, each run as its own ``make`` with
the base held.
