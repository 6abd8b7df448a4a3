=====================================================
Run 03: lane region, clock tree and global route
=====================================================

1 Run
=====

The RTL and flow of commit ``af5d254`` were run by ``make route``
(8 threads): synthesis, floorplan, grid, placement, scan stitching, clock
tree and global routing. The files in this folder are excerpts of its
reports.

2 Cause and changes
===================

An earlier global route of run 02's placement (from a scratch copy, with the
same clock-tree script) read a setup WNS of -4.20 ns and hold of -0.85 ns.
The report showed the delay lanes split across the combiner row: lane 0 had
1,392 cells above the row and 489 below, lane 1 328 and 1,513. Because the
macros block Metal1 to Metal4, vertical lane nets detoured round the row's
ends, and lane nets of 0.05 to 0.10 pF at placement became 0.20 to 0.28 pF
at global route.

Two changes followed. An inclusive region keeps the registers of the lanes
and the combiner in the lower channel under the combiner row during global
placement (the region is removed before repair, because the detailed placer
keeps other cells out of a region and failed with DPL-0036 on 220 repair
buffers when it stayed). The vector CORDIC now does one micro-rotation a
cycle, which removed the last setup misses of run 02 (-0.461 ns on a rerun
of run 02's flow with the scan input constraints).

3 Result
========

The stages compare as below (slow corner for setup, OCV and uncertainty;
placement parasitics up to the clock tree).

==============================  ============  ============  ============
figure                          run 02 place  run 03 place  run 03 tree
==============================  ============  ============  ============
setup WNS (ns)                  -0.385        -0.112        -0.512
setup TNS (ns)                  -5.40         -0.46         -13.54
failing endpoints               25            5             62
hold WNS slow / fast (ns)       ideal clocks  ideal clocks  +0.052 / -0.005
utilization (%)                 55.7          56.2          -
==============================  ============  ============  ============

After placement the only failures are capture bank 3's read data into its
output register. The clock tree has 3,016 buffers and 574 hold buffers. The
clk_core insertion delay is 6.7 ns at the slow corner with a spread of
1.32 ns over the registers, because the nested clock gates (one per unit and
the ones synthesis inserts under it) are balanced with long buffer chains.
The SRAMs are clocked 0.00 to 0.54 ns before the registers within 400 um
(``cts_sram_clock.txt``); combiner bank 2 and capture bank 2 get almost no
lead.

4 Open
======

Global routing did not converge: it was still in its extra passes to
remove overflow (pass 37 of 50, about 2 minutes a pass) after 35 minutes,
and the run was stopped there, so it gives no overflow figure, timing or
routed database. The scratch global route of run 02's placement, without
the region, removed its overflow in 13 passes. The region packs the lanes'
and the combiner's logic into the lower channel, and the 64-bit and 48-bit
buses through that channel now meet it there; the congestion map of the
next run decides whether the region needs more room (further west, or the
upper channel's east end) or a lower density. The
1.3 ns spread of the core clock will fail the sign-off rule for registers on
port paths (within 3% of the period or 500 ps of the mean), and the setup
misses after the tree follow from it; a flatter tree (one gate level) is the
next change.
