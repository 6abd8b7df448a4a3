==========================================================================
Run 28: change order M1 on the base's metal, and the clip revision on it
==========================================================================

1 Cause
=======

Release 1.1's base layers are taped out. Change order M1 (interface
specification, section 7) must reach the base revision as a change of
metal and via layers alone, on the spare gates that the base has carried
since release 1.0, and the clip revision must then be built on that base
(integration notes, section 9). Release 1.2 has two revisions,
``otdoa_rx_m1`` and ``otdoa_rx_clip_m1``, built from release 1.1's base
(``otdoa_rx``).

This run tried every stage and check of release 1.2 on the main checkout's
build folder, which holds run r26's base (the same files as run r27's).
It is not the recording run.

2 Change
========

Commit ``f0b0637`` and the commits after it:

- ``flow/metal_eco.tcl`` maps a patch file onto free spare gates and
  existing cells of the base's routed database, routes only the nets whose
  pins changed, and mends an antenna violation only by a jumper
  (``repair_antennas -jumper_only``). It stops when a kind has no free spare
  within 100 um of the pins it joins, when an antenna violation stays, when
  a net is left unrouted or a routing violation stays, and when any
  instance, master, place, orientation or placement status differs from the
  start (checked after the patch, after routing and in the written
  database).
- ``eco/m1_metal.tcl`` is M1 as such a patch: an ``inv_2``, three
  ``mux2_1`` and an ``a21oi_1`` of the register file, five pins of existing
  cells moved to them and one tied low, one ``nand2_1`` output released.
- ``scripts/check_base_digest.sh`` compares the rebuilt base's
  ``6_final.def`` with run r27's digest (``eco/otdoa_rx_1.1.sha256``)
  before the stage; the build stops on a mismatch.
- ``flow/spares.tcl``: a spare is free only while every input sits on its
  own tie net and its output has no net. ``flow/clip_eco.tcl`` takes only
  free spares; ``scripts/spare_report.tcl`` uses the same rule.
- The M1 RTL (``eco/m1.patch``) and the clip patch rebased on it
  (``eco/clip_m1.patch``) are applied to build copies, with the bench
  patches, by ``eco/apply.sh``.

3 Stages
========

``flow/metal_eco.tcl`` ran once by hand (r28a) and twice through ``make``,
at 8 threads, on run r26's base; the second ``make`` run followed the
change of the jumper step to one iteration (GRT-0121). Every run printed
the same report:

.. code-block:: text

    abort_event    spare_regfile_15 sg13g2_inv_2      60.2 um from its pins
    done_next      spare_regfile_28 sg13g2_mux2_1     85.6 um from its pins
    aborted_next   spare_regfile_26 sg13g2_mux2_1     74.2 um from its pins
    ignored_next   spare_regfile_29 sg13g2_mux2_1     91.8 um from its pins
    rewired        u_regfile.done_flag/D u_regfile.done_next -> u_regfile.m1_done_next
    rewired        _106404_/B1      _029777_ -> spare_regfile_29_tied
    released       _081072_/Y       off _029757_
    id_bit_1       spare_regfile_21 sg13g2_a21oi_1    58.6 um from its pins
    base layers unchanged after the patch: 254097 cells
    nets touched: 19
    antenna violations after routing: 0
    routing violations: 0
    base layers unchanged in the written database: 254097 cells
    extracted, functional mode: setup 0.169 ns, hold 0.016 ns

Detailed routing of the 19 nets took about 6 minutes, the whole stage with
the GDS and the extraction about 12. The two ``make`` runs wrote databases
with the same SHA-256, so the clip revision built on the first stands. The worst slack through the touched
nets (``scripts/touched_paths.tcl``, extracted) is 3.017 ns of setup on the
ID term into ``ahb_hrdata[1]`` and 0.262 ns of hold on the START decode,
both at their corners in the functional mode. Shift mode is looser.

The clip revision was built on it with ``make CLIP_REVISION=clip_m1``
(r28b). The ECO read the same figures as in run r27 until extraction, and
one round sufficed:

.. code-block:: text

    room of u_regfile   47.5 x  22.7 um at (3779.6, 1009.8), 36 spare gates, 31 free
    spare gates used: 2
    extracted: setup -0.099 ns, hold 0.015 ns           (run r27: -0.093)
    extracted after last repair 1: setup 0.078 ns, hold 0.015 ns
    cells added 326, base cells resized 28, moved 14
    round 1: setup and hold met, last round

Run r27's clip needed a second round (-0.154 ns after round 1). Here
``u_regfile.start_ignored_flag/D``, which missed hold by 33 ps in run
r27's round 1, is behind M1's mux and needed no hold cell. The spare report
against ``otdoa_rx_m1`` finds M1's five spares with the same pins, master
and place (``pass u_regfile: reference spares 5 used, all kept``).

4 Sign-off trials
=================

``make signoff-m1`` and ``make CLIP_REVISION=clip_m1 signoff-clip`` ran
side by side at commit ``b4f637f`` with 6 jobs each, after the stages
above, with the two record rows pending. Both ended SIGNOFF OPEN with 30
checks passed and only ``record`` open, as pending (``runs/signoff.csv`` has
no rows for the new names yet). Excerpts are in ``signoff_m1_excerpt.txt``
and ``signoff_clip_m1_excerpt.txt``.

=======================================  ==================  ==================
figure                                   ``otdoa_rx_m1``     ``otdoa_rx_clip_m1``
=======================================  ==================  ==================
setup, ``clk_core`` slow                 +0.169 ns           +0.078 ns
hold, worst corner and mode              +0.016 ns           +0.015 ns
port-register skew, worst                0.293 ns            0.309 ns
clock pin slew                           121 ps              132 ps
power by the check                       19.03 mW            19.10 mW
power with the SRAMs by state            21.39 mW            21.47 mW
cells added, removed, resized, moved     0, 0, 0, 0          319, 3, 28, 14
nets rerouted (``frozen``)               22                  842
drc                                      3,614 s             3,777 s
=======================================  ==================  ==================

``frozen`` of ``otdoa_rx_m1`` kept ``base_layers``, ports, pins, pin order,
outline and clock tree against release 1.1's base. Its figures match the
base's to the picosecond and the microwatt: M1 adds five gates on
``hclk`` paths with nanoseconds of slack. The mutant check drew the same
survivors as release 1.1's base and clip (lane 1's stage valid, the hop
equalizer's start match, the clip acknowledge receiver), none on the M1
lines.

The own checks beside each run passed: shift through all 7 chains, the
four-state simulation with each copy's bench (ID ``0x4F54_0002``), macros
and grid against release 1.0 (``otdoa_rx_m1``) and against ``otdoa_rx_m1``
(clip), the slack through every touched net, the spare reports, the clock
report (spread 0.798 and 0.769 ns at the slow corner), the combiner unit
bench and the mutant proofs. One did not: the mutants of the M1 lines ran
in a scratch folder that another run of the same script was using, and
stopped on a file that the other had made. The script now takes a scratch
folder of its own (``--scratch``), and ``make m1-mutants`` ran again alone
(section 5).

5 Tests
=======

After the sign-off runs, on the same build:

- ``make m1-mutants``: 17 of 17 mutants of the M1 lines killed in both
  revisions, in 23.7 minutes (``m1_mutants.txt``). The clear placed after
  the event terms (``clear_wins``) passes every top-level run and is killed
  only by the register file's unit bench, which puts a result, an abort and
  a clip event in the cycle of an accepted START. With a comment change as
  an extra mutant the script failed, as it must (``--extra comment``).
- ``make m1-regfile`` and ``make CLIP_REVISION=clip_m1 clip-regfile``: the
  unit bench passes on both copies (164 and 223 checks).
- ``tests/flow/metal_eco_test.sh``: 9 of 9 cases in one run
  (``metal_eco_test.txt``). The digest check accepts release 1.1's DEF and
  stops on a changed one; the stage stops on a fifth ``mux2_1``, on a spare
  2 mm away, on a moved and on a new cell. The long net on a spare input
  (2.4 mm, to a capture writer register) routed with no antenna violation,
  so no jumper was needed. The net with no driver between two spares kept
  its violation after the jumper step, and the stage stopped naming it.
- ``tests/flow/spare_report_test.sh``: 7 of 7 cases (``spare_report_test.txt``).
- ``tests/flow/touched_paths_test.sh``: 4 of 4 cases; the touched-path
  report fails on an unknown net, a missing extraction and an empty list.
- ``.ci/run`` from a fresh clone of ``1397e02`` with an empty HOME: 12 of 12
  steps in 1,145 s, the benches of both release 1.2 copies included.

``m1_final.png`` and ``clip_m1_final.png`` are drawn from the stages'
``6_final.def`` by ``flow/picture.py``, and ``m1_spares.png`` from
``otdoa_rx_m1``'s database by ``scripts/eco_picture.tcl``: M1's nets
highlighted, its five spares marked, the register file's room empty to
their east, and all other routing hidden.

Release 1.1's clip revision was built again with the spare rule (``make
clip`` on run r26's base, at ``6caa4e4``). Its ``6_final.def`` and
``6_final.odb`` have the same MD5 sums as run r27b's, built before the rule.

The spare reports of release 1.1's two revisions and of release 1.2's are
in ``spares_*.txt``, and the touched-path tables in
``touched_paths_func.txt`` and ``touched_paths_shift.txt``.

6 Open
======

- The recording run has not been made: one ``make signoff
  SIGNOFF_FLAGS=--record`` from an empty build folder, about 4.5 hours,
  then ``--release`` on both revisions. The trials above ran on run r26's
  base, not on a base rebuilt in the same run.
- The jumper step has run only on the undriven net, where no jumper can
  help; no case had a violation that a jumper cleared.
- The priority of a same-cycle event over the START clear can't be reached
  from the ports, so only the register file's unit bench and the model's
  tests cover it.
- The clip revision on ``otdoa_rx_m1`` reads 21.47 mW with the SRAMs by
  state, 0.03 mW inside the goal.
