==================================================================
Run 26: fourth low-power pass, margins where the clip change lands
==================================================================

1 Cause
=======

Run r25 met the power goal on both revisions but signed off neither. The
base missed hold by 25 ps on one port path, which the finish stage had read
from another input delay reference register (fixed by the 0.1 ns port
margin of commit ``3658d29``, committed after r25's base was built). The
clip revision missed setup by 0.115 ns from ``u_combiner.select_bank[0]``
to ``result_overflow[1]``.

Reading r25's clip ECO database (``6_1_eco.odb``) twice, once with the
stage's placement parasitics and once with its extraction, showed where
the clip's setup went: the same path read +0.19 ns on placement parasitics
after the stage's repair and -0.874 ns extracted. The stored-word select's
long wires read 77 fF on placement parasitics and 130 fF extracted, and
every cell of the add was slower; the launch clock was 0.16 ns later too.
The rounds after it, on extracted parasitics, each reroute every signal
net, and took the path only to -0.473, -0.068 and then -0.115 ns.

2 Changes
=========

Flow only; the RTL is run r25's (commit ``8e20137``).

- Clip ECO stage (commit ``452ff5e``): the combiner's 50 result registers
  (``result_word``, ``result_overflow``) are repaired on placement
  parasitics with 0.8 ns more setup margin than the rest, as clock
  uncertainty on their clock pins for that repair only. The repair stopped
  on a global route in its first try (GRT-0703, in rebuffering) and runs
  again without rebuffering, as the last rounds already did. On r25's base
  this took the stage's extracted setup from -0.874 to -0.266 ns.
- Clip last rounds (commits ``8853cb8`` and ``b4c5458``): they run from
  ``flow/clip_rounds.sh``, which keeps the best round. A round whose lesser
  of setup and hold comes out worse than it read is undone and ends the
  loop; a round that meets both ends it too. ``tests/flow/clip_rounds_test.sh``
  runs it against a stand-in for openroad (7 cases, two of them bad
  inputs that must stop it); it fails two cases with the restore taken out,
  and CI runs it. On r25's base the stage and two rounds then read +0.035 /
  -0.004 ns and +0.021 / +0.011 ns (setup / hold), with 38 base cells changed.
- Finish stage (commit ``367694d``): the combiner's 48 result word registers
  keep 0.3 ns more setup margin than the rest, in the same way, and every
  pass keeps 20 ps of hold.
- ``make signoff`` (commits ``8853cb8``, ``ee4cb8a``, ``a2b819f``): once the
  base is routed and its views written, the base's checks and the clip
  revision run side by side (``make -j2``), and each revision's own checks
  that read only its database run beside its sign-off run. The stamps are
  written through temporary files of their own, so that two makes can read
  them at once.

3 Base
======

``make finish`` ran in the main checkout with 8 threads; the stages before
it are run r25's (their inputs are unchanged). It ran twice:

.. code-block:: text

    first, finish.tcl of 3658d29 (port hold margin only):
    finish, pass 1  61 cells; extracted setup 0.151 ns, hold 0.006 ns
    finish, pass 2  2 clock buffers sized up; extracted 0.028 / -0.026 ns
    finish, pass 3  2 hold cells; extracted 0.005 / -0.009 ns
                    (setup: select_bank[1] to result_word[47]; hold: a
                    lane's operand_q[12]/D at the slow corner)

    then, finish.tcl of 367694d (result margin, 20 ps of hold):
    finish, pass 1  64 cells; extracted setup 0.191 ns, hold 0.007 ns
    finish, pass 2  2 clock buffers sized up, 3 hold cells, 9 cells;
                    extracted 0.173 / 0.023 ns
    finish, pass 3  1 clock buffer sized up, 1 port hold cell;
                    extracted 0.169 / 0.016 ns

The first pass of each took the port path of r25's miss
(``u_equalizer.u_rotate.point[4][6]/SCD``, +0.059 ns here, -0.041 ns with
the port margin) with a delay cell. The first try left the combiner's
read-add-write path, where the clip's saturation lands, at +0.005 ns; the
second left it above the rest.

``make -j2 --output-sync=recurse signoff-base signoff-clip`` then ran the
second half of ``make signoff`` on this base (commit ``367694d``, 8
threads each): the base's views, its sign-off run with every check, and
its own checks, beside the clip revision. The base's sign-off
(``signoff_excerpt.txt``):

.. code-block:: text

    PASS  drc          3 of 3 items passed, 4176 s
    FAIL  slack        42 of 43 items passed, 316 s
            fail pending/hold/*/*: nothing fails under the pending row
            otdoa_rx:slack:hold/*/*: remove the row
    OPEN  record       15 of 18 items passed, 0 s
    SIGNOFF FAIL otdoa_rx (not signed off): 29 passed; failed: slack;
    open: record; not applicable: rebuilt, levels, faults

Every check passed; the one failing item is run r25's pending hold row,
under which nothing fails now, and the row is removed. With it removed,
the run would read SIGNOFF OPEN on the record rows alone; that was not run
again. Setup is +0.169 ns (a lane's twiddle mirror), hold +0.016 ns at the
fast corner, +0.032 ns typical and +0.041 ns slow, in both modes. In the
sign-off hold reports one endpoint lies within 20 ps (15.7 ps, fast corner,
both modes); the next is at 23.6 ps. Port skew 0.293 ns, clock pin slew
121 ps, IR drop 0.033%, wire 4.309 m.

The own checks passed: shift through every chain (SCAN FLUSH PASS),
four-state reset (8,935 checks, the skipped reset failing as it must), the
floorplan check, ECO room (0 failures), ``make compare-start`` (12 macros,
73,551 grid shapes as in release 1.0) and the clock report
(``clock_report.txt``: clk_core spread 0.798 ns slow, 0.245 ns fast, mean
insertion 5.773 ns). ``make base-own-checks``, the new target, passed
again on its own afterwards.

The power check reads 19.03 mW and ``make sram-power`` 21.39 mW
(``sram_power.txt``, ``power_report.txt``), as in run r25:

.. code-block:: text

    sign-off power_mw                  19.033 mW
    power_mw with the SRAMs by state   21.393 mW

4 Clip revision
===============

``make clip`` ran on this base beside the base's sign-off run:

.. code-block:: text

    ECO cells: 227, of which 15 flops; spare gates used: 2
    new cells placed: 229, in their room: 29
    ECO netlist, placement: setup -0.627 ns
    after setup repair, placement: setup 0.229 ns (repair stopped on a
    global route, GRT-0703, and ran again without rebuffering)
    extracted: setup -0.140 ns, hold 0.009 ns
    round 1: 1 slow driver buffered, 28 cells; extracted -0.077 / 0.014 ns
    round 2: 2 slow drivers buffered, 8 cells; extracted 0.060 / 0.016 ns
    round 2: setup and hold met, last round
    cells added 318, base cells resized 36, moved 18

The clip's sign-off run started (14:29) before the setup row left the
pending list (14:35) and read the old list. Its result (``clip_signoff_excerpt.txt``, 8 threads):

.. code-block:: text

    FAIL  structure    6 of 7 items passed, 57 s
            fail undriven: 1 undriven nets and pins not listed under
            [[allow]] what = "undriven": hold35175.A
    FAIL  slack        42 of 43 items passed, 567 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under
            the pending row: remove the row
    PASS  drc          3 of 3 items passed, 4499 s
    OPEN  record       15 of 19 items passed, 0 s
    SIGNOFF FAIL otdoa_rx_clip (not signed off): 28 passed; failed:
    structure, slack; open: record

Setup is +0.060 ns (``u_combiner.select_bank`` to the saturation's
registers), hold +0.016 ns at the fast corner, in both modes; the setup row
is removed. ``frozen`` passes: 302 cells added, 3 removed, 36 resized and
18 moved (54 against the goal's 400). Port skew 0.305 ns, clock pin slew
148.7 ps, IR drop 0.033%.

The structure miss is ``hold35175``, a delay cell of the base on
``result_word[26]``'s data loads: the ECO moves those loads onto the
saturation's output, and the ECO database (``6_1_eco.odb``) has the cell
with no pin on a net, as had the trial on r25's base. Run r25's ECO stage,
without the new setup repair, left none; this one's repair stopped on a
global route (GRT-0703) and ran again, and the stopped move is the likely
cause, not shown. Commit ``8ac8915`` removes such cells after each setup
repair of the ECO stage and the rounds (``orphan_insts``, which names
exactly this cell in both clip databases and none in the base). It was not
built, and the item is pending.

Own checks: ``make clip-flush`` (SCAN FLUSH PASS), ``make clip-xstate``
(8,935 checks), ``make clip-combiner`` (BENCH PASS), ``make mutant-proof``
(MUTANT PROOF PASS) passed in the run. ``make compare-base`` was stopped
in the run: commit ``8ac8915``'s edit of ``flow/eco_procs.tcl`` landed in
the work tree while it ran, and its make started the base's ECO stage
again; it was stopped before it wrote anything, and ``compare-base`` then
passed with the databases held as built (12 macros, 73,551 grid shapes).
``make clip-clock-report``: clk_core spread 0.761 ns slow, 0.249 ns fast
(``clip_clock_report.txt``).

The power check reads 19.10 mW and ``make sram-power`` 21.46 mW
(``clip_sram_power.txt``), within 21.5 mW by 0.04 mW.

The two halves ran side by side as ``make signoff`` now runs them: the
base's sign-off run (its ``mutants`` and ``drc`` included) passed while the
clip's ECO wrote into its own folder, and no check failed from that.

4b Clip rebuilt with the orphan fix (r26b)
==========================================

After the record above landed, ``make clip`` ran again on the same base
with commit ``8ac8915`` (the base's files held with ``make -o``):

.. code-block:: text

    setup repair stopped (GRT-0703), again without rebuffering
    cell left unconnected by the repair, removed: hold35175
    extracted: setup -0.157 ns, hold 0.013 ns
    round 1: 1 slow driver buffered, 20 cells; extracted -0.041 / 0.006 ns
    round 2: 1 slow driver buffered, 8 cells; extracted -0.264 / 0.000 ns
    round 2 not kept: round 1's files stand

``signoff run signoff/otdoa_rx_clip.toml --only structure,slack`` (own
``--out``) on it: ``structure`` passes but for the pending row, now
removed (no undriven pin); ``slack`` fails setup by 0.041 ns, one endpoint,
``u_combiner.select_bank[0]`` to ``result_overflow[1]``; hold +0.006 ns.
With one cell fewer at the start, the rounds landed 0.1 ns worse than run
r26's, and the best-round rule kept round 1. The clip setup row is pending
again with this figure. No other check ran on this database; the clip
figures above (+0.060 ns, 19.10 mW, drc) are run r26's, before the fix.

5 Not run or open
=================

- The clip's setup misses by 0.041 ns on the rebuilt clip (r26b); run
  r26's clip met it before the orphan fix.
- ``make signoff SIGNOFF_FLAGS=--record`` as one command from an empty
  build folder, and ``signoff run --release`` on both builds, were not run.
  The record rows stay pending. This run's base stages before the finish
  stage are run r25's, built from the same inputs.
- The ECO rooms and spares were not moved. The ECO put 29 of its 229 cells
  in a room and used 2 spare gates; it places new cells beside their
  connections, and the clip's setup was met without the rooms.
- Each finish pass and each clip round routes every signal net again, which
  moved setup by up to 0.36 ns against a round's own estimate (r25's trial
  round 4) and hold by about 30 ps (this run's first finish, pass 2). The margins above and the
  best-round rule absorb that; they do not remove it.
