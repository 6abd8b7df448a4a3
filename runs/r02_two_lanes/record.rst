=====================================================
Run 02: two lanes, RTL timing fixes, placement repair
=====================================================

1 Run
=====

The two-lane RTL of commit ``8a0820d`` was taken through synthesis,
floorplan, power grid and placement by ``make place`` with the flow as
committed in ``b6d9421`` (8 threads). The files in this folder are excerpts of its
reports, and ``place.png`` is the placed design.

2 Changes since run 01
======================

The RTL was changed at the causes that run 01 showed: the detector's and
combiner's adds are split at about 20 bits, the vector CORDIC normalizes over
two cycles, the rotate CORDIC does one micro-rotation per phase, the lanes
take 12x8 partial products into carry-save accumulators, and ``LANES`` is 2.
Synthesis maps the lanes' multipliers with Booth recoding and uses an ABC
area script without its buffering step, which had added 68,000 buffers.
Placement now repairs setup twice, before and after detailed placement.

3 Result
========

The figures before and after are compared below (slow corner, placement
parasitics, OCV and uncertainty; hold with ideal clocks).

==================================  ============  ============
figure                              run 01        run 02
==================================  ============  ============
lanes                               3             2
logic cells                         70,922        60,230
cell area with scan (mm2)           1.096         0.965
flops                               7,320         7,225
setup WNS (ns)                      -2.61         -0.385
setup TNS (ns)                      -149.6        -5.40
failing endpoints                   not counted   25
hold WNS, slow / fast (ns)          -0.53 / -     -0.456 / -0.196
utilization after placement (%)     -             55.7
==================================  ============  ============

Every failing endpoint is in ``u_equalizer.u_vector``. The worst path runs
from ``pair[1]`` to ``point[43]`` through a chain of 18 ``rebuffer`` cells
(about 1.9 ns) that repair inserted. The WNS of -0.385 ns lies within the
-0.43 ns (5% of the period) that the plan allows at placement.

4 Open
======

Hold was not repaired: its misses are the SRAM data and address pins, which
the clock tree stage answers with the early macro clock and delay cells
(review finding R4). The rebuffer chain on the vector path was removed only
in a scratch session (TNS -2.53 ns), not in the flow.
