=====================================================
Run 01: first synthesis and placement at three lanes
=====================================================

1 Run
=====

The full RTL at ``LANES = 3`` was synthesized, floorplanned and placed with
the flow as of commit ``e8d86a3`` (``make place``, 8 threads). The
placement had no timing repair. Figures are from
``synth_summary.txt`` and ``place_timing_excerpt.txt`` in this folder.

2 Result
========

The synthesis gave the counts below.

=================================  ==============
item                               value
=================================  ==============
logic cells (no buffers, ties)     70,922
buffers inserted by ABC            74,830
cell area without buffers          0.990 mm2
cell area with scan                1.096 mm2
flops (clk_core, hclk, clk_dm)     6,708, 224, 388
clock gates                        139
=================================  ==============

The placed design missed setup at the slow corner by 2.61 ns (TNS
-149.6 ns). The worst endpoints by unit are listed below.

==========================================  ===========
endpoint                                    slack (ns)
==========================================  ===========
``u_detector.accumulator``                  -2.61
``u_equalizer.u_vector.point``              -1.28
``u_sweep.gen_lane[*].u_lane.product_ac``   -1.18
``u_equalizer.u_rotate.point``              -0.87
``u_equalizer.correlation_q``               -0.84
==========================================  ===========

3 Cause and decision
====================

The cell count is 2.2 times the planned 32,000. The delay lanes (about
10,000 cells each) and the equalizer (about 20,000) dominate. Following the
plan's rule that ``LANES`` is set at the first synthesis to come nearest
32,000 cells, ``LANES`` was set to 2, which removes one lane and still meets
the profile goal (73,728 cycles times 2 lanes is 147,456).

The long paths are single-cycle arithmetic in the RTL: a 40-bit add in the
detector's threshold step, the vector CORDIC's normalization shift, the
lanes' multiplier final adders and the rotate CORDIC's two chained
micro-rotations. They are fixed in the RTL, and synthesis takes Booth
recoding for the lanes.

The buffers that ABC's area script inserts were removed at the floorplan.
Hold was not judged here (ideal clocks).
