# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains of otdoa_rx by clock domain
# ----------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $threads

# ============================================================================
# Design
# ============================================================================
read_db $build_dir/3_place.odb
read_corner_libs slow
read_sdc constraints/func.sdc
set_layer_parasitics

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# chain  clock
set chain_clocks {
    0    clk_core
    1    clk_core
    2    clk_core
    3    clk_core
    4    clk_core
    5    clk_core
    6    hclk
    7    clk_dm
}
set scan_out_cell  sg13g2_and2_1
set test_mode_port test_mode

# ============================================================================
# Clock domains
# ============================================================================
# A clock pin is traced back through clock gates, buffers and inverters to
# the port that drives it. Inverted branches are counted, because a chain
# holding both edges of one clock would need a lockup latch.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_root {net} {
    global clock_roots
    set path {}
    set inversions 0
    while {1} {
        set name [$net getName]
        if {[info exists clock_roots($name)]} {
            lassign $clock_roots($name) root parity
            set inversions [expr {$inversions + $parity}]
            break
        }
        set port ""
        foreach bterm [$net getBTerms] { set port [$bterm getName] }
        if {$port ne ""} {
            set root $port
            break
        }
        lappend path [list $name $inversions]
        set driver [driver_of $net]
        if {$driver eq ""} { error "clock net $name has no driver" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::clock_gate_cell} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {_(buf|inv)_} $master -> kind]} {
            if {$kind eq "inv"} { incr inversions }
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net $name is driven by [$inst getName] ($master)"
        }
    }
    # Cache every net on the way with its parity below the root
    foreach step $path {
        lassign $step name below
        set clock_roots($name) [list $root [expr {($inversions - $below) % 2}]]
    }
    list $root [expr {$inversions % 2}]
}

set scan_masters [dict values $scan_cells]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { lappend flops $inst }
}

array set domain {}
foreach inst $flops {
    lassign [clock_root [[$inst findITerm CLK] getNet]] root inverted
    if {$root ni $clock_ports} { error "[$inst getName] is clocked from $root" }
    if {$inverted} { error "[$inst getName] takes the falling edge of $root" }
    set domain($inst) $root
    lappend members($root) $inst
}
foreach clock $clock_ports {
    puts [format "%-10s %6d scan flops" $clock [llength $members($clock)]]
}

# ============================================================================
# Synchronizer first stages
# ============================================================================
# A first stage takes its data from another domain's register, or a constant
# while a port resets it (reset synchronizer), and feeds only the next stage.
# Such a flop must not end a chain, or its output reaches scan_out and the
# synchronizer is no longer clean.
proc source_through_buffers {net} {
    for {set depth 0} {$depth < 50} {incr depth} {
        if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
        set driver [driver_of $net]
        if {$driver eq ""} { return [list none ""] }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match *tie* $master]} {
            return [list constant $inst]
        } else {
            return [list cell $inst]
        }
    }
    list none ""
}

proc data_loads {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] eq $inst} continue
        lappend loads $iterm
    }
    return $loads
}

set first_stages {}
foreach inst $flops {
    set loads [data_loads $inst]
    if {[llength $loads] != 1} continue
    set next [[lindex $loads 0] getInst]
    if {![info exists domain($next)] || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    if {$domain($next) ne $domain($inst)} continue

    lassign [source_through_buffers [[$inst findITerm D] getNet]] kind source
    set crossing 0
    if {$kind eq "cell" && [info exists domain($source)] && $domain($source) ne $domain($inst)} {
        set crossing 1
    }
    if {$kind eq "constant"} {
        lassign [source_through_buffers [[$inst findITerm RESET_B] getNet]] reset_kind reset_port
        if {$reset_kind eq "port"} { set crossing 1 }
    }
    if {$crossing} { dict set first_stages $inst 1 }
}
puts "synchronizer first stages: [dict size $first_stages]"

# ============================================================================
# Chain order
# ============================================================================
# The flops of a domain are split into compact groups of equal size, one a
# chain, by halving the longer side at the median in turn. Each group is
# walked from its west-most flop to the nearest free flop, and long hops are
# then undone by reversing the segment between them (2-opt). Bands across
# the whole core (run r09) crossed empty stretches, so some Q pins drove
# 1.9 mm of wire. No hop may exceed scan_hop_limit: 800 um of routed wire
# loads a Q pin with about 185 fF (0.23 fF/um as extracted in run r09),
# well under its 300 fF limit. A group that spans two clusters must cross
# the gap between them once, which took 547 um in trial r11.
set scan_hop_limit 800.0
set scan_hop_short 60.0

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_groups {entries count} {
    if {$count == 1} { return [list $entries] }
    set xs [lmap entry $entries { lindex $entry 1 }]
    set ys [lmap entry $entries { lindex $entry 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
    set first [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first / $count}]
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
           [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc hop {a b} {
    expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# Nearest free flop, searched in square rings of buckets around the last one
proc nearest_walk {entries} {
    set bucket [expr {round(20.0 * $::dbu)}]
    foreach entry $entries {
        lassign $entry inst x y
        lappend buckets([expr {$x / $bucket}],[expr {$y / $bucket}]) $entry
    }
    set current [lindex [lsort -integer -index 1 $entries] 0]
    lassign $current inst x y
    set key [expr {$x / $bucket}],[expr {$y / $bucket}]
    set buckets($key) [lsearch -all -inline -not -exact $buckets($key) $current]
    set order [list $current]
    for {set left [expr {[llength $entries] - 1}]} {$left > 0} {incr left -1} {
        lassign $current inst x y
        set cx [expr {$x / $bucket}]
        set cy [expr {$y / $bucket}]
        set best ""
        for {set ring 0} {$best eq "" || ($ring - 1) * $bucket <= $distance} {incr ring} {
            for {set i [expr {$cx - $ring}]} {$i <= $cx + $ring} {incr i} {
                for {set j [expr {$cy - $ring}]} {$j <= $cy + $ring} {incr j} {
                    if {max(abs($i - $cx), abs($j - $cy)) != $ring} continue
                    if {![info exists buckets($i,$j)]} continue
                    foreach entry $buckets($i,$j) {
                        set d [hop $current $entry]
                        if {$best eq "" || $d < $distance} {
                            set best $entry
                            set distance $d
                            set best_key $i,$j
                        }
                    }
                }
            }
        }
        set buckets($best_key) [lsearch -all -inline -not -exact $buckets($best_key) $best]
        lappend order $best
        set current $best
    }
    return $order
}

proc untangle {order} {
    set limit [expr {$::scan_hop_short * $::dbu}]
    set count [llength $order]
    for {set pass 0} {$pass < 10} {incr pass} {
        set changed 0
        for {set i 0} {$i < $count - 2} {incr i} {
            set a [lindex $order $i]
            set b [lindex $order [expr {$i + 1}]]
            set ab [hop $a $b]
            if {$ab < $limit} continue
            for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
                set c [lindex $order $j]
                set before $ab
                set after [hop $a $c]
                if {$j + 1 < $count} {
                    set d [lindex $order [expr {$j + 1}]]
                    set before [expr {$before + [hop $c $d]}]
                    set after [expr {$after + [hop $b $d]}]
                }
                if {$after < $before} {
                    set order [concat [lrange $order 0 $i] [lreverse [lrange $order [expr {$i + 1}] $j]] \
                                   [lrange $order [expr {$j + 1}] end]]
                    set b [lindex $order [expr {$i + 1}]]
                    set ab [hop $a $b]
                    incr changed
                }
            }
        }
        if {!$changed} break
    }
    return $order
}

# A first stage at either end swaps places with its nearest plain neighbour
proc clear_ends {chain} {
    global first_stages
    foreach {end step} {0 1 end -1} {
        set position [expr {$end eq "end" ? [llength $chain] - 1 : 0}]
        set other $position
        while {[dict exists $first_stages [lindex $chain $other]] && $other + $step >= 0
               && $other + $step < [llength $chain]} { incr other $step }
        if {$other != $position} {
            set held [lindex $chain $position]
            lset chain $position [lindex $chain $other]
            lset chain $other $held
        }
    }
    return $chain
}

# Groups of one domain go to its chains in the order of their pins, south first
proc pin_y {name} {
    set box [[[$::block findBTerm $name] getBPins] getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

set chains {}
foreach clock $clock_ports {
    set indices {}
    foreach {index chain_clock} $chain_clocks {
        if {$chain_clock eq $clock} { lappend indices [list $index [pin_y "scan_in\[$index\]"]] }
    }
    set indices [lmap entry [lsort -integer -index 1 $indices] { lindex $entry 0 }]

    set entries [lmap inst $members($clock) { list $inst {*}[centre $inst] }]
    set groups [split_groups $entries [llength $indices]]
    set keyed {}
    foreach group [split_groups $entries [llength $indices]] {
        set mean_y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / [llength $group]}]
        lappend keyed [list $mean_y $group]
    }
    set groups [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
    foreach index $indices group $groups {
        set order [untangle [nearest_walk $group]]
        dict set chains $index [clear_ends [lmap entry $order { lindex $entry 0 }]]
    }
}

# ============================================================================
# Stitching
# ============================================================================
# SCD of each flop moves from its own Q to the previous flop's Q. The last
# Q reaches scan_out through an AND with test_mode beside it, which holds
# every scan_out low in functional mode as the interface requires. Both
# scan ports get a buffer at their pin.
set gate_master [[ord::get_db] findMaster $scan_out_cell]
set test_mode_net [port_net $test_mode_port]

foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {[$scan_in getNet] eq "NULL"} { $scan_in connect [odb::dbNet_create $block "scan_in_$index"] }
    set previous [[[buffer_port $scan_in] findITerm X] getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The tie cell that held the port low goes
    set port [$block findBTerm "scan_out\[$index\]"]
    set out_net [$port getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match *tie* [[$tie getMaster] getName]]} {
            error "scan_out\[$index\] is driven by [$tie getName]"
        }
        $iterm disconnect
        odb::dbInst_destroy $tie
    }

    # The AND stands at the port, beside the port's buffer, so that the
    # chain end's Q drives the wire to it. That net switches in functional
    # mode, where the flow repairs it; the AND's own output is constant
    # there (test_mode = 0) and is left alone by every repair. At the chain
    # end, run r14's scan_out_gate_4 drove 305.8 fF to the west edge in
    # shift mode, against a limit of 300 fF.
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $out_net
    set core [$block getCoreArea]
    set pin  [[$port getBPins] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$gate_master getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$gate_master getHeight], [$pin yMin]))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    buffer_port $port
}

# ============================================================================
# Repair and legalisation
# ============================================================================
# The new scan nets are long and add a load to every Q, so the resizer
# buffers them. scan_en and test_mode are freed for it as in placement.
global_connect
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_buf_1}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# ============================================================================
# Chain report
# ============================================================================
proc manhattan {a b} {
    lassign [centre $a] xa ya
    lassign [centre $b] xb yb
    expr {abs($xa - $xb) + abs($ya - $yb)}
}

set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-5s %-9s %6s %10s %9s  %-44s %s" chain clock length "wire (mm)" "hop (um)" first last]
set lengths {}
set longest_hop 0
foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index]
    set wire 0
    set longest 0
    foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
        set length [manhattan $a $b]
        incr wire $length
        set longest [expr {max($longest, $length)}]
    }
    set longest_hop [expr {max($longest_hop, $longest / double($dbu))}]
    lappend lengths [llength $chain]
    puts $report [format "%-5d %-9s %6d %10.1f %9.1f  %-44s %s" $index [dict get $chain_clocks $index] \
        [llength $chain] [expr {$wire / double($dbu) / 1000}] [expr {$longest / double($dbu)}] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
puts $report ""
puts $report "scan flops: [llength $flops], in chains: [tcl::mathop::+ {*}$lengths]"
puts $report "synchronizer first stages: [dict size $first_stages], none at a chain end"
foreach inst [lsort [lmap inst [dict keys $first_stages] { $inst getName }]] {
    puts $report "    $inst"
}
close $report
puts [read [open $report_dir/scan_chains.txt]]

if {[tcl::mathop::+ {*}$lengths] != [llength $flops]} { error "not every scan flop is on a chain" }
if {$longest_hop > $scan_hop_limit} {
    error [format "a scan hop of %.1f um exceeds the limit of %.1f um" $longest_hop $scan_hop_limit]
}

write_db $build_dir/3_scan.odb
