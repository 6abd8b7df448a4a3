==============================================================
Run 23: low-power clock tree, first full pass of release 1.1
==============================================================

1 Cause
=======

Run r22's power report of release 1.0 put 10.40 of the 26.94 mW in the
clock trees, and 6.58 mW of that in the 646 cells above every clock gate,
which switch in every cycle: the buf_16 trunk (2.28 mW), the balancing
pads (1.77 mW) and the upper tap trees. Below the gates, 2,000 buf_8 leaves
drove four to six registers each. Repair had put 6,025 buf_1 on fanout
splits, one of which drove 190 fF at 1.2 ns on the core reset tree.

2 Candidates at the clock tree stage
====================================

Each candidate ran ``flow/cts.tcl`` on a stitched database, 4 threads, and
was judged by its tree-stage report and by ``scripts/clock_power_estimate.tcl``
with the gate activity of run r22's workload. The estimate reads 10.32 mW
on release 1.0's final database, against sign-off's 10.40 mW. Candidates
e1 to e7 ran on release 1.0's stitched database, e8 and e9 on this run's.

The candidates are listed below. "All-on" is the timer's clock power with
every gate open, used before the estimate existed.

=========  ===============================================  =====  =====  =====  ======  ================
candidate  change                                           cells  pads   hold   spread  clock power
=========  ===============================================  =====  =====  =====  ======  ================
release    release 1.0's tree                               2,833  266    417    0.384   10.29 mW
e1         every clock buffer sized to 0.18 ns slew         -      669    -      -       stopped: 6.67 ns
                                                                                         target insertion
e3         leaf buffers sized, trunk of buf_8               2,914  344    283    0.602   17.9 mW all-on
e4         e3 and sibling leaves merged                     2,776  359    311    0.540   17.6 mW all-on
e5         e4 and inner buffers sized to 0.12 ns            3,192  729    865    0.882   16.6 mW all-on
e6         e5 and the trunk sized                           -      662    -      -       stopped: 6.68 ns
e7         e4 with delay cells in long pad chains           2,776  359    311    0.540   as e4, no chain
                                                                                         was long enough
r23        e4, clip leaves keep their drive, no buf_1       2,641  -      298    0.432   7.17 mW,
                                                                                         4.48 above gates
e8         r23 and pads below a gate where its enable has   2,721  346    264    0.474   6.89 mW,
           1 ns of slack                                                                 4.20 above gates
e9         e8 and buffers above the gates sized             3,030  608    579    0.628   7.56 mW
=========  ===============================================  =====  =====  =====  ======  ================

Spread is ``clk_core``'s at the slow corner with placement parasitics
(ns); release 1.0's tree reads 25.8 mW all-on. The flow takes r23: the
leaves sized, sibling leaves merged, a buf_8 trunk, and buf_1 kept out of
repair. Sizing the inner levels makes the deep gated trees slower than
the shallow ones, so the pads and hold buffers that balance them cost more
than the sizing saves (e5, e9). e8 saves a further 0.28 mW in the estimate
and was not built.

3 Flow
======

``make finish`` ran in the main checkout, 8 threads, with synthesis,
floorplan, placement and scan reused from run r22's build of ``86afd59``
(same inputs, same stamps) until the buf_1 change, after which placement
and scan ran again. Flow figures, slow corner:

.. code-block:: text

    clock tree      setup  0.319 ns  hold 0.046 ns  2,641 clock cells, 298 hold buffers
    global route    setup  0.054 ns  hold -0.101 ns (release 1.0: 0.005 ns)
    ECO, extracted  setup  0.107 ns  hold 0.040 ns  (release 1.0: -0.175 / -0.045)
    finish, first   setup -0.006 ns  hold 0.035 ns
    finish, second  setup  0.329 ns  hold 0.018 ns

The first finish stage buffered six slow sinks of a combiner leaf, and a
quick sign-off run (slack, clocks, electrical, power) then read setup
-0.006 ns from ``u_combiner.bank_rd_data[73]`` to
``u_combiner.result_word[47]``. Its launch clock ran through a buf_2
balancing pad that drove 304 fF at 0.97 ns of slew, sized at the tree stage
to its estimated load before a later pad chain moved its load away. The
finish stage now sizes up such clock buffers first (8 in this run), and the
second finish stage ran on the same ECO database.

4 Results
=========

``make handoff`` wrote the views, and one sign-off run with every check
(8 threads, from 20:24 UTC) ended:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 4718 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail power_mw: 23.98 (at most 21.5)
    OPEN  record       15 of 18 items passed, 0 s
            fail excepted_endpoints: 2464, recorded as 2472 (within 0.02)
            fail power_mw: 23.98, recorded as 26.944 (within 0.539)
            fail wire_length_um: 4.4033e+06, recorded as 4.3149e+06 (within 8.63e+04)
    SIGNOFF OPEN otdoa_rx (not signed off): 29 passed; open: goals, record

``frozen`` passes against release 1.0's floorplan (ports, pins, pin order,
outline). The own checks passed on the same build: shift through every
chain (SCAN FLUSH PASS), four-state reset (8,935 checks), floorplan check,
ECO room (8 free pins at the combiner and at the register file, as in
release 1.0), ``make compare-start`` (12 macros and 73,551 grid and supply
shapes as in release 1.0), and the clock report.

The figures against release 1.0 (run r17 and run r22's power split) are
listed below.

===========================  ===========  ==========
figure                       release 1.0  run r23
===========================  ===========  ==========
power_mw                     26.94        23.98
clock_power_mw               10.40        7.46
sequential_power_mw          7.34         7.26
combinational_power_mw       5.88         5.93
macro_power_mw               3.33         3.33
clock cells (tree walk)      2,977        2,784
setup slack (ns)             +0.179       +0.329
hold slack (ns)              +0.009       +0.018
port skew (ns)               0.196        0.425
clock pin slew, typ (ps)     90           126
clk_core spread, slow (ns)   0.727        0.818
clk_core mean insertion      3.53 ns      4.09 ns
IR drop                      0.043%       0.043%
wire length (m)              4.315        4.403
===========================  ===========  ==========

Hold is +18 ps at the slow corner and +35 ps at the fast one, and one
hold or removal endpoint in each mode lies within 20 ps (``sta.tsv`` of the
sign-off run). The clock power falls by 2.94 mW: the trunk from 2.28 to
1.60 mW, the leaves and pads with them. The data buffers are 15,009 cells
against 16,165 and draw 2.04 mW against 2.00, since a buf_2 has more input
capacitance than a buf_1, so the buf_1 change buys timing and no power.

5 Clip revision
===============

``make clip`` ran on this base. Its ECO stage stopped first in the trace of
the combiner's result register, where a hold buffer of the new base on the
register's scan link led to ``u_sweep.rd_en``. The trace now stops at scan
data inputs (``flow/clip_eco.tcl``). The second try read:

.. code-block:: text

    ECO cells: 227, of which 15 flops
    new cells placed: 231, in their room: 3
    extracted: setup -0.723 ns, hold -0.008 ns
    extracted after last repair 1: setup -0.116 ns, hold 0.040 ns
    cells added 283, base cells resized 23, moved 17

Round 2 stopped on signal 11 in the resizer's unbuffer move
(``rsz::UnbufferMove::doMove``), on the overflow flags at -0.116 ns.
``flow/clip_last.tcl`` now runs its setup repair with
``-skip_buffer_removal``. Round 2 was then tried by hand on round 1's
database; its setup repair stopped at once with ``[ERROR RSZ-0074] Failed
to build tree from global routes for pin '_105702_/Y' and net '_052446_'
... found route to 1 pins, expected 2``, after RSZ-0075 warnings on ECO
drivers (``eco_clip_68/Y``). The cause was not found. Of round 1's 283
added cells, 16 are antenna diodes.

6 Not run or open
=================

- The power goal is missed by 2.48 mW on the base. In the estimate, 4.2 to
  4.5 mW of clock power is still above every gate, and the lanes' flops
  under ``u_sweep``'s gate draw 4.7 mW while a sweep runs.
- The clip revision has no complete build on this base, no hand-off views,
  no sign-off run and no power figure.
- ``make signoff`` as one command and ``--release`` were not run.
- Candidate e8 (pads below gates) was not built through routing.
