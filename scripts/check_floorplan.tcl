# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed otdoa_rx against its floorplan and scan targets
# ----------------------------------------------------------------------------
# Run as: [DATABASE=file.odb] [FLOORPLAN=file.odb] [PENDING=file] openroad -exit -no_init scripts/check_floorplan.tcl
source flow/settings.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/3_place.odb"}]
set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "$build_dir/2_1_floorplan.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc verdict {ok item detail} {
    puts [format "%-5s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    if {!$ok} { incr ::failures }
}

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc near {a b {tolerance 0.01}} {
    expr {abs($a - $b) <= $tolerance}
}

# ============================================================================
# Targets
# ============================================================================
# target                value
# The requirements' physical targets give the outline 52% starting
# utilization; the flow keeps its own ceiling of 62% for routing, reported
# beside the target and never in its place
set floorplan_util      0.520
set util_tolerance      0.003
set floorplan_util_max  0.620
set die_ratio           4.0
set row_spacing_um      20.0
set dm_gap_um           80.0
set top_signal_layer    Metal5
set supply_pin_layer    TopMetal1
set chip_layer          TopMetal2

# pins                   edge     patterns
set pin_sides {
    dm                   bottom   {clk_dm rst_dm_n dm_*}
    ahb                  top      {hclk ahb_* irq}
    core_test            left     {clk_core rst_core_n scan_en test_mode scan_in* scan_out*}
}

verdict [expr {$target_util == 0.52}] "settings: utilization" "target_util $target_util"
verdict [expr {$max_route_layer eq $top_signal_layer}] "settings: top layer" \
    "max_route_layer $max_route_layer"

# ============================================================================
# Outline and utilization
# ============================================================================
set die  [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {[near [microns [$core dx]] $core_width] && [near [microns [$core dy]] $core_height]}] \
    "outline frozen" [format "core %.2f x %.2f um against %.2f x %.2f" \
    [microns [$core dx]] [microns [$core dy]] $core_width $core_height]
verdict [near $ratio $die_ratio 0.01] "outline 4:1" [format "die %.2f x %.2f um, %.3f:1" \
    [microns [$die dx]] [microns [$die dy]] $ratio]

proc used_area {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    list $cells $macros [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

# Open items: rows of signoff/pending under this check's own key
# (otdoa_rx*:floorplan:ITEM, which the sign-off command leaves to the
# project). A failed item with a row is printed as open and not counted; a
# row under which nothing fails is a failure, as in the sign-off command.
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set pending_rows {}
if {![file exists $pending_file]} {
    verdict 0 "pending list" "no file $pending_file"
} else {
    set source [open $pending_file r]
    foreach line [split [read $source] "\n"] {
        if {[regexp {^otdoa_rx\*?:floorplan:(\S+)\s+(\S.*)$} $line -> item reason]} {
            dict set pending_rows $item $reason
        } elseif {[regexp {^otdoa_rx[^:\s]*:floorplan} $line]} {
            verdict 0 "pending list" "unparsed row: $line"
        }
    }
    close $source
}
set open_items {}
set judged_keys {}

proc judged {ok key item detail} {
    if {[dict exists $::pending_rows $key]} {
        lappend ::judged_keys $key
        if {$ok} {
            verdict 0 $item "$detail; pending row otdoa_rx*:floorplan:$key, but nothing fails"
        } else {
            lappend ::open_items $key
            puts [format "%-5s %-28s %s" open $item "$detail (pending: otdoa_rx*:floorplan:$key)"]
        }
    } else {
        verdict $ok $item $detail
    }
}

# The outline is frozen (settings.tcl), so the floorplan's utilization
# follows the RTL's cells. It is judged at the floorplan stage, before
# placement adds repair buffers, and only reported on the placed design.
if {![file exists $floorplan]} {
    verdict 0 "floorplan utilization" "no floorplan database $floorplan"
} else {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan
    lassign [used_area [[$floorplan_db getChip] getBlock]] cell_area macro_area core_area
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    judged [expr {abs($utilization - $floorplan_util) <= $util_tolerance}] utilization \
        "floorplan utilization" \
        [format "%.2f%% against %.1f%% +- %.1f (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
            [expr {100 * $utilization}] [expr {100 * $floorplan_util}] [expr {100 * $util_tolerance}] \
            $cell_area $macro_area $core_area]
    verdict [expr {$utilization <= $floorplan_util_max}] "utilization ceiling (flow)" \
        [format "%.2f%% against at most %.1f%%" [expr {100 * $utilization}] [expr {100 * $floorplan_util_max}]]
    odb::dbDatabase_destroy $floorplan_db
}
foreach key [dict keys $pending_rows] {
    if {$key ni $judged_keys} {
        verdict 0 "pending list" "row otdoa_rx*:floorplan:$key names no item of this check"
    }
}

lassign [used_area $block] cell_area macro_area core_area
puts [format "%-5s %-28s %.1f%%" note "placed utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend cells $inst
    }
}

# ============================================================================
# Macros
# ============================================================================
proc sorted_macros {master_name} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

set capture  [sorted_macros RM_IHPSG13_1P_512x64_c2_bm_bist]
set combiner [sorted_macros RM_IHPSG13_1P_256x48_c2_bm_bist]
set profile  [sorted_macros RM_IHPSG13_1P_256x32_c2_bm_bist]
verdict [expr {[llength $capture] == 8 && [llength $combiner] == 3 && [llength $profile] == 1}] \
    "macro count" "[llength $capture] capture, [llength $combiner] combiner, [llength $profile] profile"

proc check_row {label insts orientation edge} {
    set previous ""
    set index 0
    foreach inst $insts {
        set box [$inst getBBox]
        set ok [expr {[$inst getOrient] eq $orientation && [$inst getPlacementStatus] in {FIRM LOCKED}}]
        if {$edge eq "bottom"} { set ok [expr {$ok && [$box yMin] == [$::core yMin]}] }
        if {$edge eq "top"}    { set ok [expr {$ok && [$box yMax] == [$::core yMax]}] }
        set gap ""
        if {$previous ne ""} {
            set gap [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            set wanted [expr {$label eq "south row" && $index == 2 ? $::dm_gap_um : $::row_spacing_um}]
            set ok [expr {$ok && [near $gap $wanted 0.5]}]
        }
        verdict $ok "$label: [$inst getName]" [format "%s at (%.2f, %.2f)%s" [$inst getOrient] \
            [microns [$box xMin]] [microns [$box yMin]] [expr {$gap eq "" ? "" : [format ", gap %.2f um" $gap]}]]
        set previous $inst
        incr index
    }
}

# Capture rows face the central band, the combiner row and P face south
check_row "south row" [lrange $capture 0 3] MX bottom
check_row "north row" [concat [lrange $capture 4 7] $profile] R0 top
check_row "combiner row" $combiner R0 middle

set combiner_x0 [microns [[[lindex $combiner 0] getBBox] xMin]]
verdict [expr {$combiner_x0 >= [microns [$core xCenter]]}] "combiner row in east half" \
    [format "starts at %.2f um" $combiner_x0]

# ============================================================================
# Keep-outs
# ============================================================================
# No standard cell within a macro's halo
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu) - 1}]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "macro halos" "$intruders cells inside a halo of $macro_halo um"

set blocked 0
set blockages [$block getBlockages]
foreach blockage $blockages {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] &&
            [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
            incr blocked
        }
    }
}
verdict [expr {$blocked == 0}] "placement blockages" "$blocked cells in [llength $blockages] blockages"

set unplaced 0
foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { incr unplaced }
}
verdict [expr {$unplaced == 0}] "cells placed" "$unplaced unplaced"

# ============================================================================
# Pins
# ============================================================================
proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}

set sides {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [pin_edge $bterm]
    set group ""
    foreach {label edge patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set group $label; set wanted $edge }
        }
    }
    if {$group eq ""} {
        verdict 0 "pin $name" "in no interface group"
        continue
    }
    if {$side ne $wanted} {
        verdict 0 "pin $name" "on $side edge, wanted $wanted"
    }
    dict lappend sides $group $side
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getName] ni [list $pin_layer_ns $pin_layer_we]} {
        verdict 0 "pin $name" "on [$layer getName]"
    }
}
foreach {label edge patterns} $pin_sides {
    set count [llength [dict get $sides $label]]
    set wrong [llength [lsearch -all -not -exact [dict get $sides $label] $edge]]
    verdict [expr {$wrong == 0}] "pins: $label" "$count pins, $wrong off the $edge edge"
}

# The demodulator pins lie in the gap between B1 and B2
set gap_x0 [[[lindex $capture 1] getBBox] xMax]
set gap_x1 [[[lindex $capture 2] getBBox] xMin]
set outside 0
foreach bterm [$block getBTerms] {
    if {![string match dm_* [$bterm getName]] && [$bterm getName] ni {clk_dm rst_dm_n}} continue
    set box [$bterm getBBox]
    if {[$box xMin] < $gap_x0 || [$box xMax] > $gap_x1} { incr outside }
}
verdict [expr {$outside == 0}] "pins: dm in B1/B2 gap" "$outside outside"

# ============================================================================
# Power grid and layers
# ============================================================================
set supply_pin_layers {}
set chip_layer_shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { dict incr supply_pin_layers [[$box getTechLayer] getName] }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $chip_layer} {
                incr chip_layer_shapes
            }
        }
    }
}
verdict [expr {[dict keys $supply_pin_layers] eq [list $supply_pin_layer]}] "supply pins" \
    "layers [dict keys $supply_pin_layers]"
verdict [expr {$chip_layer_shapes == 0}] "no $chip_layer" "$chip_layer_shapes supply shapes"

# Metal5 straps of both nets cross every macro
foreach macro $macros {
    set box [$macro getBBox]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
                if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] &&
                    [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
                    dict incr straps [$net getName]
                }
            }
        }
    }
    set ok [expr {[dict exists $straps VDD] && [dict exists $straps VSS]}]
    if {!$ok} { verdict 0 "straps: [$macro getName]" "Metal5 straps $straps" }
}
verdict 1 "macro straps" "checked [llength $macros] macros"

set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
verdict [expr {$max_level > 0 && $max_level <= $top_level}] "signal layers" \
    "top routing level $max_level, limit $top_level ($top_signal_layer)"

set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_wires }
    }
}
verdict [expr {$high_wires == 0}] "signal wires" "$high_wires above $top_signal_layer"

# ============================================================================
# Scan
# ============================================================================
set scan_masters [dict values $scan_cells]
set plain 0
set scan 0
set enabled 0
set scan_enable_net [[$block findBTerm $test_enable_port] getNet]
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_cells $master]} { incr plain }
    if {$master ni $scan_masters} continue
    incr scan
    # The enable comes from scan_en, through buffers at most
    set net [[$inst findITerm SCE] getNet]
    for {set depth 0} {$net ne "NULL" && $net ne $scan_enable_net && $depth < 200} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match "*buf*" [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    if {$net eq $scan_enable_net} { incr enabled }
}
verdict [expr {$plain == 0 && $scan > 0}] "scan flops" "$scan scan flops, $plain plain flops"
verdict [expr {$enabled == $scan}] "scan enable" "$enabled of $scan on $test_enable_port"

# Chains once stitched: every scan_in reaches a scan_out through scan flops,
# with buffers between them at most
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD" && [[$inst findITerm Q] getNet] ne $net} {
                lappend found $inst
            } elseif {[string match "*buf*" $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            }
        }
    }
    return $found
}

set chain_lengths {}
set stitched 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set loads [scan_loads [$bterm getNet]]
    if {[llength $loads]} { incr stitched }
    set length 0
    set seen {}
    while {[llength $loads] == 1} {
        set flop [lindex $loads 0]
        if {[dict exists $seen [$flop getName]]} break
        dict set seen [$flop getName] 1
        incr length
        set loads [scan_loads [[$flop findITerm Q] getNet]]
    }
    lappend chain_lengths $length
}
if {$stitched == 0} {
    puts [format "%-5s %-28s %s" note "scan chains" "not stitched yet, chains not judged"]
} else {
    verdict [expr {[tcl::mathop::+ {*}$chain_lengths] == $scan}] "scan chains" \
        "[llength $chain_lengths] chains, lengths $chain_lengths, $scan scan flops"
}

# ============================================================================
# Verdict
# ============================================================================
puts "$failures failures, [llength $open_items] open"
exit [expr {$failures ? 1 : 0}]
