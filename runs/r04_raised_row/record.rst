======================================================
Run 04: combiner row raised, lane region removed
======================================================

1 Run
=====

Run 03's clock-tree database was routed globally in a scratch session
with five overflow passes, and its congestion report was binned by
location (``r03_overflow_map.txt``, vertical overflow, 100 x 60 um bins).
Then the flow of commit ``f8a35f6`` (``make route``, 8 threads) placed,
stitched, built the tree and routed globally.

2 Cause and changes
===================

In run 03, 31,871 of 32,948 overflows were vertical and lay on the
combiner row (y 480 to 600 um), which blocks Metal1 to Metal4. The nets
on them were the lanes': their registers sat in the lower channel, held by
the region, and their logic above the row, for example::

    _002394_ :: u_sweep.gen_lane[0].u_lane.accumulator_i[15] (3159,417)  _100473_ (3148,636)

Flat synthesis names only registers by unit, so the region held only
those. A region that also took every gate of the lanes' fan-in cones
(32,270 cells) squeezed the lanes into the 262 um channel, and placement
ended at -9.0 ns with long chains of repair buffers. Both were dropped.

The combiner row was raised to 120 um below the north row, so that the
lower channel is 444 um high, and the region was removed. The placer then
kept the lanes below the row by itself, and a five-pass global route of
the placement left 51 overflows.

3 Result
========

==============================  ============  ============
figure                          run 03        run 04
==============================  ============  ============
setup WNS placement (ns)        -0.112        +0.201
setup WNS after tree (ns)       -0.512        +0.310
hold after tree, fast (ns)      -0.005        +0.012
core clock spread, slow (ns)    1.321         1.081
global route overflow           no end        0
setup WNS global route (ns)     -             -2.154
hold WNS global route (ns)      -             -0.694
instances after placement       79,480        75,838
==============================  ============  ============

Global routing converged without overflow after 9 extra passes, but setup
read -2.154 ns and the flow stopped at its gate. The worst paths
(``global_route_worst_path.txt``) have nets of 0.11 to 0.19 pF on
single-drive gates. Their pins lie on both sides of the combiner row, at
y 545 and 790 um: the placer had still put some lane and combiner gates,
and the root buffers of the combiner's gated clock, in the upper channel.
Routed around the row's end, those nets grew by about 400 um. Run 05 keeps
that channel free during global placement.
