=============================================
Run 07: ECO stage written before extraction
=============================================

1 Run
=====

``flow/eco.tcl`` as committed with this record ran on run 05's routed
database (8 threads), ``flow/finish.tcl`` streamed the GDS, ``flow/handoff.tcl``
wrote the hand-off views at the three corners, and the sign-off command ran
every check but ``drc`` with ``--record`` (``runs/signoff.csv``).

2 Changes from run 06
=====================

The database is written before the final extraction, which had dropped the
router's patches. The lookup of port registers escapes the brackets in
their names, and clock nets are buffered from 200 ps of slew at the slow
corner instead of 250 ps.

3 Result
========

================================  ============  ============  ============
figure                            run 05        run 06        run 07
================================  ============  ============  ============
setup WNS, slow (ns)              -1.305        -0.706        -0.650
failing setup endpoints           181           21            23
hold WNS, fast (ns)               -0.209        -0.020        -0.015
pins over slew, slow              142           58            60
pins over capacitance, slow       147           18            16
clock pins over 150 ps, typical   22            14            1
router checker markers            0             19,627        0
antenna violations                1             0             0
================================  ============  ============  ============

The core clock's register arrivals spread over 1.72 ns at the slow corner
(``clock_report.txt``), and utilization is 58.3%. The port register
``u_equalizer.previous_q[0][6]`` still arrives 0.578 ns before the mean: the
arrival table that the stage reads is keyed by pin objects, not by names,
so the lookup found no port register again. The script after this run
builds a table by name and reports a register that it cannot find.

4 Not checked
=============

DRC of this layout. It takes 83 minutes and passed on run 05's layout, before
the ECO rerouted every signal net.
