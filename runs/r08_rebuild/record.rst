==========================================================
Run 08: rebuild from the new synthesis, SRAM clock targets
==========================================================

1 Run
=====

The whole flow ran from synthesis to GDS (8 threads) on commit ``bbef463``
with the flow scripts of this record, ``flow/handoff.tcl`` wrote the hand-off
views, and the sign-off command ran every check but ``drc`` with ``--record``
and ``drc`` in a run of its own.

2 Changes from run 07
=====================

Synthesis keeps register arrays and equal registers apart (commit
``fc070af``), so that the comparison with the RTL can pair every register.

The SRAM clocks were timed against the mean of the registers within 400 um.
Those registers are mostly ungated, while the registers that read and write
a bank sit behind unit clock gates, so run 07 clocked capture bank 3 0.76 ns
after its read registers, and its read path missed setup by 0.65 ns. Each
SRAM is now hung on the tree net that arrives closest to 0.5 ns before the
earliest register on its read and write paths.

A first attempt timed the SRAMs from their read registers alone. The banks
then came up to 0.8 ns before the capture writer, and global route stopped
at its gate with setup at -2.304 ns:

.. code-block:: text

     2    0.093    0.590    0.582    3.871 ^ u_writer.u_gate.u_icg/GCLK (sg13g2_slgcp_1)
                   0.040    0.002    4.924 ^ u_writer.write_odd/CLK (sg13g2_sdfrbpq_1)
     1    0.009    0.086    0.696    6.004 v hold37341/X (sg13g2_dlygate4sd3_1)
     6    0.050    0.286    0.880    6.884 v hold37340/X (sg13g2_dlygate4sd3_1)
    15    0.072    0.376    0.473    7.357 v place24993/X (sg13g2_buf_1)
    ...
    16    0.086    0.547    0.635   15.095 ^ place24139/X (sg13g2_buf_1)
                   0.730    0.014   15.109 ^ gen_capture_bank[4].u_bank.u_sram.u_sram/A_BM[7]
                                    -2.304   slack (VIOLATED)

One register drove the mask pins of all eight banks (512 pins) through a
chain of buf_1 stages. The mask pins hold for about 1 ns after the SRAM
clock at the slow corner, so the banks clocked later than the writer put
1.6 ns of hold delay on the shared net, and the banks clocked earlier then
missed setup. The capture writer now has one mask register for each bank,
loaded only for that bank's writes, and the SRAM clock target counts the
write registers too.

The tree builder hung registers and gates straight on trunk nets, up to
1 mm from their driver (run 07's 251 ps clock pin). Such sinks now get a
buffer beside them in the tree step (82 groups). The SRAM pin-limit buffers
are placed at global route before its repair (4 there), and the ECO stage
keeps the same pass (112 after detailed routing). The ECO stage finds port
registers by their database names, and buffers far slow clock sinks beside
them instead of upsizing their driver.

3 Result
========

Stage figures of this run, at the slow corner for setup and the fast corner
for hold, are listed below.

===========================  ==========  ==========  ==========
stage                        setup (ns)  TNS (ns)    hold (ns)
===========================  ==========  ==========  ==========
placement                    +0.196      0.000       -0.220
clock tree                   +0.328      0.000       -0.059
global route, before repair  -0.534      -10.03      -0.276
global route, after repair   +0.057      0.000       -0.015
routed, extracted            -1.022      -           -0.165
after the ECO, extracted     +0.137      -           +0.013
===========================  ==========  ==========  ==========

Detailed routing took 20 minutes and ended with 0 violations, and global
routing had no overflow.

The sign-off run (``signoff_excerpt.txt``) compares with run 07 as below.

================================  ============  ============
figure                            run 07        run 08
================================  ============  ============
setup WNS, slow (ns)              -0.650        +0.137
hold WNS, fast (ns)               -0.015        +0.013
port registers over 500 ps        1             0
clock pins over 150 ps, typical   1             0
SRAM inputs over slew, slow       60            54
pins over capacitance, slow       16            20
registers unpaired with the RTL   1,424         0
clk_core spread, slow (ns)        1.72          1.36
power (mW)                        27.9          27.3
router checker markers            0             0
================================  ============  ============

Setup, hold, port skew, clock slew and the comparison with the RTL pass.
Two crossing entries still named registers of the old synthesis, which had
merged ``u_core_host_link.alive`` with an equal flop and the FIFO counters'
top bits with the Gray pointers' top bits; the entries now follow the
netlist, and ``crossings`` passes on this run.

The electrical limits stay open. The worst SRAM input is driven by a buf_1
that the ECO stage's ``repair_design`` added (``load_slew38984``, 1.96 ns
at ``gen_capture_bank[2]`` ``A_DIN[14]``). Nets that the repairs create have
no extracted parasitics, so the pin-limit pass that follows did not see
them. The ECO stage after this run repairs design and pin limits a second
time on global-route parasitics before detailed routing.

``drc`` ran on this layout in a run of its own and passed (3 of 3 items,
65 minutes), with the kit's SRAMs as black boxes.

4 Not checked
=============

The sign-off command did not check density. The core clock spread stays
over the project's 1.0 ns.
