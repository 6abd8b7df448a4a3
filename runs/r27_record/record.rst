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

4 Recording run
===============

One ``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder
in a clean checkout of commit ``d089104`` beside the lock (8 threads, the
build folder a link to an empty folder), started at 19:04 UTC. Two
earlier starts, at commit ``a61f4a8`` (17:19) and at ``36f8dcb`` (18:04),
were stopped in their base stages when the clip's routing change and then
the emptied pending list were committed; nothing of them was kept.

Base half
---------

The base's stages came out bit for bit as run r26's: ``5_route.odb``,
``5_3_eco.odb`` and ``6_final.odb`` have the same MD5 sums as the main
checkout's r26 files, and ``6_final.def`` compares equal. The stages took
from 19:04 to 20:59 (the finish stage's three passes 20:05 to 20:54),
views included. The base's sign-off run (``signoff_excerpt.txt``):

.. code-block:: text

    PASS  slack        42 of 42 items passed, 385 s
    PASS  drc          3 of 3 items passed, 3558 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS otdoa_rx: 30 passed; not applicable: rebuilt, levels,
    faults, record

Setup +0.169 ns, hold +0.016 ns (fast corner; one endpoint within 20 ps,
as in run r26, whose database this is), power 19.03 mW by the
check and 21.39 mW with the SRAMs by state (``sram_power.txt``), as in run
r26. Own checks beside it: SCAN FLUSH PASS on all eight chains, four-state
reset (8,935 checks; the skipped reset fails as it must), the floorplan
check (0 failures), ECO room (0 failures), COMPARE BASE PASS against
release 1.0's floorplan (12 macros, 73,551 grid shapes), and the clock
report (``clock_report.txt``: clk_core spread 0.798 ns slow, 0.245 ns
fast, mean insertion 5.773 ns).

Clip half
---------

The clip revision ran beside the base's sign-off run (20:59 on). Its ECO
stage and rounds printed the figures of trials r27a and r27b line for line
(section 3: extracted -0.093 ns, round 1 -0.154 ns, round 2 +0.051 ns
setup and +0.016 ns hold, 343 cells added, 36 resized, 16 moved). Its
sign-off run (``clip_signoff_excerpt.txt``):

.. code-block:: text

    PASS  structure    7 of 7 items passed, 44 s
    PASS  frozen       6 of 6 items passed, 189 s
    PASS  slack        42 of 42 items passed, 457 s
    PASS  drc          3 of 3 items passed, 3979 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS otdoa_rx_clip: 30 passed; not applicable: rebuilt,
    levels, faults, record

Setup +0.051 ns, hold +0.016 ns (fast corner, both modes; one endpoint
within 20 ps in each mode, 15.8 ps, none within 10 ps, counted after the
run on its database, parasitics and effective SDC), power 19.10 mW
by the check and 21.46 mW with the SRAMs by state
(``clip_sram_power.txt``), port skew 0.308 ns, clock pin slew 133 ps, IR
drop 0.033%. ``frozen``: 329 cells added, 3 removed, 36 resized, 16 moved
(52 against the goal's 400). Own checks beside it: SCAN FLUSH PASS,
four-state reset (8,935 checks), COMPARE BASE PASS (12 macros, 73,551 grid
shapes as in the base), the combiner unit bench (BENCH PASS) and MUTANT
PROOF PASS (six proofs, three of them changes that must fail). The clock
report of the clip revision (``clip_clock_report.txt``, run by hand from
the run's parasitics after it, as ``make clip-clock-report`` does):
clk_core spread 0.768 ns slow, 0.249 ns fast.

``make signoff`` exited 0 after 3 h 30 min (``time``: 210 min 28 s real),
at 22:34.

The power reports by kind (``power_report.txt``, ``clip_power_report.txt``)
were made after the run from its sign-off folders with
``scripts/clock_cells.tcl`` and ``scripts/power_report.py``, as ``make
power-report`` does; the base's equals run r26's line for line. The
pictures (``final.png``, ``clip_final.png``) are drawn from the run's
``6_final.def`` files by ``flow/picture.py``; the base's equals run r26's
byte for byte.

5 Release runs
==============

``signoff run --release`` ran on each build in the recording run's
checkout, each with ``--out`` of its own (``build/release/NAME``), 8
threads, the base's from 22:19 (once the base's half had ended) and the
clip's from 22:42. They read ``runs/signoff.csv`` as the recording run had
left it there, the file committed with this record (commit ``0385e8e``);
the pending list was already empty.

.. code-block:: text

    base  (release_excerpt.txt)   PASS  drc 3 of 3, 823 s
                                  PASS  record 18 of 18 items passed
                                  SIGNOFF PASS otdoa_rx: 31 passed;
                                  not applicable: rebuilt, levels, faults
    clip  (clip_release_excerpt.txt)
                                  PASS  drc 3 of 3, 1082 s
                                  PASS  record 19 of 19 items passed
                                  SIGNOFF PASS otdoa_rx_clip: 31 passed;
                                  not applicable: rebuilt, levels, faults

Both revisions are signed off for release 1.1.

6 Not run or open
=================

- The ECO rooms and spares were not moved. The ECO put 29 of its 229 cells
  in a room and used 2 spare gates, as in runs r25 and r26; it places new
  cells beside their connections, and the clip met setup, hold and its
  change goal (52 of 400) without the rooms. Moving them changes the base's
  placement, which would have needed another base build and recording run.
- A clip round's repair counts no wire on the nets it changes (EST-0027),
  so round 1 landed worse than it read (-0.093 to -0.154 ns); round 2 and
  the best-round rule recovered it. Estimating placement parasitics under
  the extraction stopped on the first inserted buffer (EST-0104).
- The base's finish passes still route every signal net; routing only the
  touched nets was not tried there.
- ``make clip-clock-report``, the clip's power report and both revisions'
  pictures were made after the run from its files, not by ``make
  signoff``.
