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
# Each chain covers a band of its domain and runs in a U: east through the
# lower half of the band, back west through the upper half, so both ends
# sit near the scan pins on the west edge. Each half is walked in narrow
# columns, up and down in turn.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc column_walk {entries eastward} {
    if {![llength $entries]} { return {} }
    set xs [lmap entry $entries { lindex $entry 1 }]
    set ys [lmap entry $entries { lindex $entry 2 }]
    set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    # Columns about two flop spacings wide
    set column [expr {max(1, 2.0 * sqrt(double($width) * $height / [llength $entries]))}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set index [expr {int(($x - $x0) / $column)}]
        if {!$eastward} { set index [expr {-$index}] }
        set up [expr {$index % 2 == 0}]
        lappend keyed [list $index [expr {$up ? $y : -$y}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc u_order {entries} {
    set sorted [lsort -integer -index 2 $entries]
    set half   [expr {([llength $sorted] + 1) / 2}]
    concat [column_walk [lrange $sorted 0 [expr {$half - 1}]] 1] \
           [column_walk [lrange $sorted $half end] 0]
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

# Bands of one domain go to its chains in the order of their pins, south first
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
    set entries [lsort -integer -index 2 $entries]
    set count [llength $indices]
    set total [llength $entries]
    set start 0
    set slot 0
    foreach index $indices {
        set size [expr {$total / $count + ($slot < $total % $count ? 1 : 0)}]
        incr slot
        set band [lrange $entries $start [expr {$start + $size - 1}]]
        incr start $size
        dict set chains $index [clear_ends [u_order $band]]
    }
}

# ============================================================================
# Stitching
# ============================================================================
# SCD of each flop moves from its own Q to the previous flop's Q. The last
# Q reaches scan_out through an AND with test_mode, which holds every
# scan_out low in functional mode as the interface requires.
set gate_master [[ord::get_db] findMaster $scan_out_cell]
set test_mode_net [[$block findBTerm $test_mode_port] getNet]
set core [$block getCoreArea]

foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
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

    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $out_net
    set pin [[$port getBPins] getBBox]
    set x [expr {max([$core xMin], min([$core xMax], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$gate_master getHeight], [$pin yMin]))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}

# ============================================================================
# Repair and legalisation
# ============================================================================
# The new scan nets are long and add a load to every Q, so the resizer
# buffers them. scan_en and test_mode are freed for it as in placement.
global_connect
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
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
puts $report [format "%-5s %-9s %6s %10s  %-44s %s" chain clock length "wire (mm)" first last]
set lengths {}
foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index]
    set wire 0
    foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] { incr wire [manhattan $a $b] }
    lappend lengths [llength $chain]
    puts $report [format "%-5d %-9s %6d %10.1f  %-44s %s" $index [dict get $chain_clocks $index] \
        [llength $chain] [expr {$wire / double($dbu) / 1000}] \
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

write_db $build_dir/3_scan.odb
