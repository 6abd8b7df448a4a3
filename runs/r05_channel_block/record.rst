=====================================================================
Run 05: upper channel kept free, first routed database and sign-off
=====================================================================

1 Run
=====

The flow of commit ``513546d`` ran from the floorplan to global routing
(``make route``, 8 threads). Global routing read -1.023 ns before repair,
just past the script's gate of -1.0 ns, so the stage was run again with
``ROUTE_ANYWAY=1``. After the routing split of commit ``95c1aed`` the
detailed stage and ``make finish`` ran on that global route, and
``signoff run signoff/otdoa_rx.toml`` (all checks, 10 jobs) on the result.

2 Cause and change
==================

A soft placement blockage covers the channel between the combiner row and
the north row (``flow/floorplan.tcl``), so global placement puts no lane or
combiner logic above the row (run 04). Repair and clock buffers may still
go there.

3 Result
========

=================================  ============  ============
figure                             run 04        run 05
=================================  ============  ============
setup WNS placement (ns)           +0.201        +0.166
setup WNS after tree (ns)          +0.310        +0.277
hold after tree, fast (ns)         +0.012        -0.060
setup WNS global route (ns)        -2.154        -1.023
after repair at global route (ns)  -             -0.179
global route overflow              0             0
detailed route violations          -             0
setup WNS sign-off, slow (ns)      -             -1.305
hold WNS sign-off (ns)             -             -0.225
=================================  ============  ============

Detailed routing took 25 minutes and ended with no violation; one net
kept an antenna ratio of 235 on Metal4 after the second repair round. The
GDS streamed from ``6_final.def``. The sign-off run's verdicts are in
``signoff_excerpt.txt``. Bench, gate simulation of both netlists, coverage,
mutants, equivalence, crossings, structure, placement, grid, routing,
power, IR drop (0.05% at the assumed chip straps), LVS and the SDC checks
pass. These fail:

- slack: setup -1.305 ns in the descrambler. The worst path has a NAND2
  driving 0.27 pF and an inverter 0.33 pF (slews of 2.5 ns), with loads on
  both sides of the combiner row: some equalizer and detector logic went
  into the pocket under the profile bank, above the soft blockage.
  Hold misses of up to 0.22 ns are on the scan inputs' paths to the chain
  heads, which the flow repaired with placement parasitics only.
- electrical: capture SRAM outputs drive up to 153 fF (limit 64 fF), the
  shared write mask reaches SRAM inputs with 1.29 ns of slew (limit
  0.595 ns), and one lane output crosses to the profile bank with 372 fF.
  repair_design holds drivers to their limits but not these pin limits.
- clocks: one of six core-clock port registers arrives 0.561 ns before the
  mean (limit 0.5 ns), and 22 clock pins exceed 150 ps of slew at the
  typical corner.
- antenna: the one net above.
- rtl: the final netlist against the RTL leaves 1,424 registers differing
  or undecided and 987 unmatched; the equivalence with the synthesized
  netlist passes.

The ECO stage of run 06 answers the first four on the routed database.
