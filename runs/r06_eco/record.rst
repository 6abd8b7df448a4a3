=============================================
Run 06: ECO stage on the routed database
=============================================

1 Run
=====

``flow/eco.tcl`` of commit ``4c056be`` ran on run 05's routed database
(``make eco``, 8 threads), ``flow/finish.tcl`` streamed the GDS, and the
sign-off command ran every check but ``drc``. DRC ran as a run of its own
(section 4).

2 Changes
=========

The stage extracts the routed database with the platform's OpenRCX rules
and scales the capacitance by 1.12 and 0.88 for the slow and fast corners,
as sign-off does. Its first reading equalled sign-off's (-1.305 ns). It then
repairs slew, capacitance, setup (margin 0.15 ns) and hold with scan_en
free, puts a buffer before every SRAM input over its slew limit and after
every driver over its capacitance limit, buffers clock nets with slow
sinks, and adds a diode at each pin over the antenna ratio. Only new and
changed cells are legalized.

The router stopped when it read the routed wires again (DRT-1010 on pin
stubs at ports and macro pins, then 525,388 violations in its first pass
when those nets were rerouted), so every signal net is routed again on the
incremental global route. That took 25 minutes and ended with no violation
after one more antenna round (14 pins).

3 Result
========

=================================  ============  ============
figure                             run 05        run 06
=================================  ============  ============
setup WNS, slow (ns)               -1.305        -0.706
failing setup endpoints            181           21
hold WNS (ns)                      -0.225        -0.020
pins over slew, slow               142           58
pins over capacitance, slow        147           18
clock pins over 150 ps, typical    22            14
antenna violations                 1             0
=================================  ============  ============

The remaining setup misses are capture bank 3's read data into its output
register (-0.706 ns), where the new buffer after each overloaded SRAM
output adds its delay to the tightest path of the design. The full
reroute moved other nets too, so the stage's own extraction read
-0.706 ns after routing against -0.200 ns before it.

The port-register skew was not repaired: the stage looked up each port
register's clock pin by a name with brackets, which get_pins takes as a
pattern, so it found none (``u_equalizer.previous_q[0][6]`` stays 0.571 ns
before the mean).

The routing check failed with 16,661 Metal2, 2,206 Metal3 and 747 Metal4
minimum-area markers and 8 spacing markers ("no wire has a patch"): the
stage wrote its database after extract_parasitics, which drops the router's
patches. DRC was stopped unfinished, since the layout was to be written
again. Run 07 writes the database before extraction and repairs the
port-register lookup.

4 Not checked
=============

DRC of this layout (stopped), and the hand-off views.
