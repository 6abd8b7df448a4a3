=====================================================
Run 09: second repair pass in the ECO stage
=====================================================

1 Run
=====

``flow/eco.tcl`` of commit ``60fceca`` ran on run 08's routed database
(8 threads), ``flow/finish.tcl`` streamed the GDS, and the sign-off command
ran every check but ``drc`` with ``--record``, and ``drc`` in a run of its
own. Synthesis, placement, the clock tree and routing are run 08's.

2 Changes from run 08
=====================

Run 08 left 54 SRAM data inputs over their slew limit. The worst one was
driven by a buf_1 that the ECO stage's own ``repair_design`` had added
(``load_slew38984``, 1.96 ns at ``gen_capture_bank[2]`` ``A_DIN[14]``).
Nets created by the repairs carry no extracted parasitics, so the pin-limit
pass that follows them saw nothing. The ECO stage now runs ``repair_design``
and the pin-limit pass a second time on placement parasitics before the
reroute. A first try on global-route parasitics stopped with RSZ-0074 on a
net of the routed database.

The ECO stage's log gives the figures below.

.. code-block:: text

    before the ECO               setup   -1.022 ns   hold   -0.165 ns
    after repair                 setup    0.082 ns   hold    0.050 ns
    pin limits repaired: 112
    ECO: 345 cells new or changed, 678 nets changed
    pin limits repaired on global routes: 1
    second pass, placement       setup    0.217 ns   hold   -0.016 ns
    after the ECO, extracted     setup    0.169 ns   hold    0.014 ns

The log line of the second pass still names global routes; the committed
script prints "second pass" instead, and its procedures moved into
``flow/eco_procs.tcl`` after this run.

3 A third stage, tried and dropped
==================================

A further stage read this run's database with extracted parasitics,
buffered the 27 pins still over their limits and routed every signal net
again. It left 17 pins over, and the buffer after the overloaded
``u_equalizer.u_descrambler.v_shift[1]/Q`` sped up the scan hop to its chain
neighbour, so ``u_control.clear_start/SCD`` missed hold by 39 ps at the fast
corner, and by 46 ps with a hold repair added to the stage. The stage is not
in the flow, and this run's database is taken without it.

4 Result
========

The sign-off run (``signoff_excerpt.txt``) compares with run 08 as below.

==================================  ============  ============
figure                              run 08        run 09
==================================  ============  ============
setup WNS, slow (ns)                +0.137        +0.169
hold WNS, fast (ns)                 +0.013        +0.014
SRAM inputs over slew, slow         54            11
worst SRAM input slew, slow (ns)    1.962         0.656
pins over capacitance, slow         20            16
ports without a buffer              57            57
clk_core spread, slow (ns)          1.36          1.38
power (mW)                          27.3          27.3
utilization (%)                     58.39         58.40
==================================  ============  ============

Every check but ``electrical`` passes, ``drc`` included (3 of 3 items in a
run of its own, 71 minutes, the kit's SRAMs as black boxes). The 11
SRAM inputs are within 0.07 ns of their limit. The worst capacitance is
``u_equalizer.u_descrambler.v_shift[1]/Q`` at 372 fF against 300 fF, a
register that drives its scan neighbour and a buffer 1.6 mm away; the SRAM
outputs reach 76 fF against 64 fF.

The item ``port_buffers`` fails in this run and failed in runs 07 and 08
too, under the same pending row, which did not name it: 57 ports meet logic
with no buffer between, because the flow removes the synthesis buffers and
inserts no port buffers. ``buffer_ports`` belongs after global placement;
it needs the flow to run again from placement and is not done.

5 Not checked
=============

The sign-off command did not check density. The ECO stage as committed
(procedures in ``flow/eco_procs.tcl``) was run again on run 08's routed
database (3 threads) and gave the same figures: setup +0.169 ns and hold
+0.014 ns after extraction.
