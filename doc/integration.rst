===================================
Friedberg-PRE integration notes
===================================

1 Block
=======

``otdoa_rx`` is delivered as a hard block for the modem top: GDS, the
gate-level netlist, the SDC of each mode, a LEF abstract and Liberty timing
views. It sits in the strip between the OFDM demodulator to the south and the
DSP subsystem to the north. Its signals use Metal1 to Metal5, its supply pins
are TopMetal1 straps, and TopMetal2 is left to the chip.

2 Floorplan
===========

2.1 Outline
-----------

The outline was derived at RTL freeze from the synthesis of the frozen RTL
at two lanes, at the specification's 52% starting utilization, and is
frozen since. Utilization is the standard-cell area with scan flops plus
the macro area, over the core area, at the floorplan stage. The outline is
a 4:1 rectangle with the long edges north and south, so the core height is
sqrt(A / 4) for a core area A, rounded to whole rows of 3.78 um and sites
of 0.48 um.

The derivation at RTL freeze is given below. The cell area is the
floorplan stage's, after scan replacement and the clock-gate merge
(section 3). The current RTL, with the stitch predictor of specification
4.5, puts 1.286 mm2 of cells in the same outline: 58.7% at the floorplan
stage, against the specification's 52% (an open item, held by
``scripts/check_floorplan.tcl``, which also keeps the flow's own ceiling
of 62%).

================================  ========================  ======================
quantity (at RTL freeze)          formula                   value
================================  ========================  ======================
cell area with scan               floorplan stage           0.982 mm2
macro area                        12 macros                 1.463 mm2
core area at 52%                  (cells + macros) / 0.52   4.70 mm2
core outline                      4:1, on the site grid     4364.64 x 1073.52 um
die outline                       core plus margins         4384.80 x 1096.20 um
die area                                                    4.807 mm2
utilization at the floorplan      (cells + macros) / core   52.2%
================================  ========================  ======================

2.2 Macros
----------

The macros are placed from the data flow by ``flow/floorplan.tcl``, which
finds them by master and instance name. The capture banks B0 to B7 stand in
two rows of four along the south and north core edges, flush with the edge,
with their pins facing the central band. The south row is mirrored (MX) and
leaves an 80 um gap between B1 and B2 for the demodulator pins. The three
combiner banks form a middle row in the east half with their pins facing
south, and the profile bank stands on the north edge east of B7.

The central band between the capture rows is 1065.96 - 2 x 191.34 = 683 um
high, of which the combiner row takes 118.78 um. The row stands 120 um below
the north row, which leaves a lower channel of 444 um. Both lanes, with the
combiner logic, sit in the lower channel beside the combiner's pins, and the
upper channel carries only the capture banks' read buses and the profile
writes. With the row centred, the lanes' logic split across it, and their
nets overflowed global routing on the row, which blocks Metal1 to Metal4
(run record r04).

2.3 Pins
--------

The pins are placed by edge as listed below. No pin is placed on the east
edge.

=========  ================================================  =====
edge       pins                                              count
=========  ================================================  =====
south      ``clk_dm``, ``rst_dm_n``, ``dm_*``                44
north      ``hclk``, ``ahb_*``, ``irq``                      89
west       ``clk_core``, ``rst_core_n``, ``scan_en``,        20
           ``test_mode``, ``scan_in``, ``scan_out``
=========  ================================================  =====

The 44 demodulator pins lie in the 80 um gap between B1 and B2, at a pitch of
about 1.8 um on two layers. The order along each edge, each pin's layer and
its place are listed in ``doc/pin_order.txt``, which ``scripts/pin_order.tcl``
writes from the final database (runs r15 and r17, which are equal; both revisions keep the base's
pins, which the sign-off run of the clip revision checks).

3 Clocks and resets
===================

The three clocks are asynchronous to each other and have no phase
relationship at the boundary. ``clk_core`` enters at the middle of the west
edge. Every crossing is inside the block. The top must keep each reset
asserted for at least 130 ns (four cycles of ``clk_dm``) so that every
neighbouring domain sees it. ``ahb_hresetn`` must be released in step with
``hclk``, as the AHB fabric does.

``clk_core`` enters at the west edge and runs on a ``sg13g2_buf_4`` trunk
along the central band, which feeds 15 taps through a balanced spine.
Local trees of at most 8 sinks hang below the taps and below every clock
gate, and late and early branches are moved or padded until the registers'
arrivals agree. Leaf buffers and the last buffer of each pad chain are
sized to their loads, so most leaves are buf_2. In release 1.3's base
revision the registers of ``clk_core`` see 5.98 ns of mean insertion and
1.69 ns of spread at the slow corner, and 2.30 ns and 0.60 ns at the fast
corner, on the sign-off extraction (run r32). The spread is over the
project's 1.0 ns: the descrambler's clock gate stands 159 um from its root
buffer and its 70 registers arrive up to 1.35 ns after the mean at the
slow corner. Sign-off's port-register skew is 0.473 ns against 0.5 ns.
Every register is behind at most one clock gate. Where synthesis put a
gate behind a unit's gate, the floorplan stage moves it onto the unit
gate's clock and feeds it both enables through one AND gate. Each SRAM is clocked about 0.5 ns before the
earliest register on its read and write paths, because the macros hold
their inputs for up to 1 ns after the clock at the slow corner. ``hclk``
and ``clk_dm`` have local trees.

The port budgets are counted from the mean clock arrival at the port
registers. They are the specification's: 13.0 ns in and out on the
demodulator port, 8.3 ns in and 9.2 ns out on AHB-Lite, and 9.2 ns on
``irq``.

4 Power
=======

The block's grid has Metal1 rails, horizontal Metal5 straps and vertical
TopMetal1 straps, which are the block's supply pins. Over the macros the
Metal5 straps cross the macros' Metal4 supply pins at a 40 um pitch. Over the
standard cells one VDD and one VSS strap, 2 um wide, run every 75.6 um
(20 rows), each centred between two rails, so that the via stacks from the
rails to TopMetal1 pass beside them. The TopMetal1 straps are 5 um wide at a
75.6 um pitch, VDD and VSS alternating.

The static IR-drop analysis feeds each rail where the chip's TopMetal2 straps
are assumed to cross the block's TopMetal1 straps. The chip is assumed to run
horizontal TopMetal2 straps over the block, one VDD and one VSS every 200 um,
VDD at 100 um above the die's lower edge and VSS 100 um above each VDD strap.
The chip must place its straps at this pitch or closer, and join them to
every TopMetal1 strap that they cross. The feed points follow from the grid
(``make power-sources``) and stand in the sign-off configuration.
The specification's 3% limit on each rail applies to the drop inside the
block, from those crossings down; the drop on the chip's own grid above them
adds to it and must be budgeted by the chip.

The block's share of the 3% limit is what the sign-off run reads inside the
block with those feed points: 0.043% on the worse rail in run r14 for the
base revision, and again in run r23. The rest of the 3% is left to the
chip's grid and package.

The block's power in the sign-off workload (1.58 ms of measurement at the
typical corner, 117.5 MHz) is given below for each build. The SRAM figures
rest on the macros' typical Liberty, which charges each clock edge by the
state of ``A_MEN``, ``A_WEN`` and ``A_REN``. The sign-off check weighs those
states as if the enables were independent; ``make sram-power`` counts them
by state, which gives 2.4 mW more for runs r24 to r27. Release 1.1 is
within the goal of 21.5 mW by both counts.

=================================  ========  ===========  =======================
build                              power     clock trees  run
=================================  ========  ===========  =======================
release 1.0, base                  26.94 mW  10.40 mW     r17 (r22 repeats it)
release 1.0, clip                  27.02 mW  -            r21
low-power base, first attempt      23.98 mW  7.46 mW      r23
low-power base, second attempt     19.41 mW  5.41 mW      r24 (21.77 mW with the
                                                          SRAMs by enable state)
low-power base, third attempt      19.03 mW  5.37 mW      r25 (21.39 mW by state)
low-power clip, third attempt      19.10 mW  5.40 mW      r25 (21.46 mW by state)
low-power base (not released)      19.03 mW  5.37 mW      r26 (21.39 mW by state)
low-power clip (not released)      19.10 mW  5.39 mW      r26 (21.46 mW by state)
release 1.1, base                  19.03 mW  5.37 mW      r27 (21.39 mW by state)
release 1.1, clip                  19.10 mW  5.39 mW      r27 (21.46 mW by state)
=================================  ========  ===========  =======================

5 Resets
========

Each of the three resets is asynchronous in assertion and released through
its domain's two-flop reset synchronizer; ``ahb_hresetn`` is taken as it is,
released in step with ``hclk``. ``test_mode`` bypasses the synchronizers.
A reset of one domain alone does the following; the register-level detail is
in the interface specification, section 4.3.

=================  ==========================================================================================
reset asserted     effect
=================  ==========================================================================================
``rst_core_n``     The core stops; a running measurement ends with BUSY falling and ABORTED set, and the
                   results keep their last values. Profile reads get an ERROR response while the core link
                   is down, and STATUS.CORE_DOWN reads 1 until the link is up again.
``rst_dm_n``       The demodulator side of the FIFO empties and ``dm_ready`` falls; a running measurement is
                   aborted by the core (BUSY falls, ABORTED set).
``ahb_hresetn``    The registers return to their reset values; a running measurement is aborted by the
                   core without a report.
=================  ==========================================================================================

6 Test mode and scan
====================

``test_mode`` is 1 only on the tester. It bypasses the reset synchronizers
and lets each ``scan_out`` follow its chain; in functional mode every
``scan_out`` is held at 0 by an AND with ``test_mode`` beside its port
buffer. ``scan_en`` selects shift on every scan flop and opens every clock
gate. There are eight chains, by clock domain: six of ``clk_core``, one of
``hclk`` and one of ``clk_dm``, each from ``scan_in[i]`` to ``scan_out[i]``
on the west edge. Shift runs each clock at 25 MHz (the ``shift`` mode's SDC).
The chains hold every flop, 9,367 in release 1.3's base revision and 9,382
in its clip revision (run r32); ``build/otdoa_rx*/reports/scan_chains.txt`` gives each chain's
length, first and last flop, and ``make flush`` (``make clip-flush``) shifts
through all of them in simulation.

7 Hand-off views
================

For each revision ``make handoff`` (``make clip-handoff``) writes, in
``build/otdoa_rx/handoff`` (``build/otdoa_rx_clip/handoff``):

=================================  ============================================================
file                               content
=================================  ============================================================
``otdoa_rx.gds``                   layout, the kit's SRAMs as references
``otdoa_rx.lef``                   abstract: pins and one cover per layer, Metal1 to TopMetal1
``otdoa_rx.v``                     gate-level netlist without fill
``otdoa_rx_func.sdc``              functional mode, as the block was closed
``otdoa_rx_shift.sdc``             scan shift mode
``otdoa_rx_<corner>.spef``         parasitics, one file per corner (slow, fast, typical)
``otdoa_rx_<corner>.lib``          timing model, each written in a session with that corner alone
=================================  ============================================================

The kit's extraction rules hold one nominal corner. As in sign-off, the
slow SPEF carries 1.12 times the nominal capacitance and the fast SPEF 0.88
times, with resistance unchanged, and each timing model is written from its
corner's SPEF (``flow/rc_scale.tcl``). ``make handoff-rc`` compares the three
SPEFs.

The timing models are written without the SDC's driving cells, so that the
chip's own drivers are not counted twice.

8 Revisions
===========

The clip revision (interface specification, section 6) is made by ECO on
the base revision's routed database. Outline, pins and their order, macros,
power grid and clock tree are the base's; the chip sees the same LEF
abstract, pins and supply straps in both. What differs:

- STATUS bit 8 (CLIP) and its clear; zeroed full-scale elements and
  limited combiner sums;
- 15 more flops (7 in the capture writer, 2 in the combiner, 6 in the
  register file), each on an existing net of its unit's clock tree: 13 on
  register leaves, and the register file's two synchronizer stages on
  ``clknet_0_hclk_regs``, one buffer above its ``hclk`` register leaves,
  which are full (no clock buffer is added); and two
  more synchronized toggles between ``clk_core`` and ``hclk`` (the clip
  event and its acknowledge);
- the SDC of each mode adds the capture writer's acknowledge receiver to the
  core clock's synchronizer first stages (``constraints/clip.sdc``);
- the netlist, parasitics and timing models, which the chip must take from
  the revision it integrates.

Releases 1.2 and 1.3 are built again from RTL, base revision and clip
revision alike. Both carry change order M1 (interface specification,
section 7) in the register file, keep the core's results and profile read
data through a core reset, close ``dm_ready`` at once on ``rst_core_n``,
and keep a sidelobe from being taken as the first path (specification,
section 4.8); release 1.3 also stitches the hops by the two-tap predictor
(specification, section 4.5). Outline, pins and their order are release
1.0's, so the chip sees the same LEF abstract, pins and supply straps in
every revision. The ID register reads ``0x4F54_0001`` for release 1.1 and
``0x4F54_0002`` for releases 1.2 and 1.3, which it does not tell apart.

9 Metal-only changes
====================

9.1 Spare gates
---------------

Once a base revision's base layers are taped out, a later fix of it may
change only metal and via layers. Every cell, its master, its place and
orientation, the fill and the tie cells stay as taped out. Such a fix maps
its logic onto spare gates and onto existing cells whose pins it rewires
(``flow/metal_eco.tcl``, which made change order M1 on release 1.1's base
in run r28 and runs at commit ``944c6af``). It adds no buffer, hold cell or
antenna diode, so timing and antennas are met by the choice of spares and
routes alone.

The spares were placed at release 1.0 beside the cell nearest the centre of
three units: the capture writer, the combiner and the register file. Each
unit has the 36 gates listed below, each with its own tie-low cell on every
input and no net on its output. There is no spare flop.

=================  =====  =====================================
kind               count  use
=================  =====  =====================================
``nand2_2``        6      AND, OR with inverted inputs
``nor2_2``         6      OR, AND with inverted inputs
``inv_2``          6      inversion
``a21oi_1``        4      AND-OR with an inverted output
``o21ai_1``        4      OR-AND with an inverted output
``mux2_1``         4      selection between two signals
``xor2_1``         4      toggles, comparisons
``buf_4``          2      drive for a long or loaded net
=================  =====  =====================================

A spare counts as free while every input is on its own tie net and its
output has no net. ``scripts/spare_report.tcl`` lists every spare with its
state, place and loads, and the ECO scripts take only free ones, within
100 um of the pins they join (``flow/metal_eco.tcl``).

9.2 Spares in use
-----------------

Release 1.3's base revision uses no spare, because change order M1 is in
its RTL. Its clip revision takes six combiner spares (four ``o21ai_1`` and
two ``mux2_1``) for its limited sums, where release 1.2's took four. The
free spares after each revision of release 1.3 are given below (``make
clip-spares``, run r32).

=================  ====================  ====================
unit               ``otdoa_rx``          ``otdoa_rx_clip``
=================  ====================  ====================
capture writer     36                    36
combiner           36                    30
register file      36                    36
=================  ====================  ====================

9.3 What the spares can serve
-----------------------------

The free spares can serve a small combinational change within about 100 um
of a unit's spares, on signals that exist there: a changed next-state
function of existing registers, a forced or gated enable, a constant on the
read mux, an inversion, or a selection between two existing signals.

They cannot serve a change that needs state. Without a spare flop, a new
register, counter, synchronizer or pipeline stage needs new base layers, as
does a new clock gate. The measurement control, the detector, the lanes
and the FIFO have no spares within reach. Release 1.2's base carries the same spare groups as release 1.0's. A
later base revision would serve metal fixes better with a few scan flops
with reset in each unit's spare group, free of dont_touch so that the clock
tree can reach them, more ``mux2_1`` at the register file, spares beside
the measurement control, and the ID value drawn from tie cells bit by bit,
so that an ID change is a pin swap.
