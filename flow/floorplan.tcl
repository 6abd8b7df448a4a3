# ----------------------------------------------------------------------------
# floorplan.tcl : outline, scan flops, macros and pins of otdoa_rx
# ----------------------------------------------------------------------------
source flow/settings.tcl

# ============================================================================
# Netlist
# ============================================================================
read_views
read_corner_libs slow
read_verilog $build_dir/1_synth.v
link_design $design_name
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# The area script of ABC buffers every fanout. Those buffers are dropped
# here and the resizer adds what the placed netlist needs.
remove_buffers

# ============================================================================
# Clock gates
# ============================================================================
# Unit gates and the gates that synthesis adds behind them nested up to three
# deep, which left 1.38 ns of register arrival spread (run r09). Each inner
# gate moves onto its outer gate's clock and takes both enables through one
# AND, outer gates first, so that no register is behind more than one gate.
# Every gate's test enable is scan_en, so the AND of the enables is exact in
# shift too.
set and_master [[ord::get_db] findMaster sg13g2_and2_1]

proc outer_gate {gate} {
    set net [[$gate findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::clock_gate_cell} {
            return [$iterm getInst]
        }
    }
    return ""
}

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell} { lappend gates $inst }
}
set merged 0
set nested 1
while {$nested} {
    set nested 0
    foreach gate $gates {
        set outer [outer_gate $gate]
        if {$outer eq ""} continue
        if {[outer_gate $outer] ne ""} {
            set nested 1
            continue
        }
        if {[[$gate findITerm SCE] getNet] ne [[$outer findITerm SCE] getNet]} {
            error "[$gate getName] and [$outer getName] have different test enables"
        }
        set and_gate [odb::dbInst_create $block $and_master [$gate getName]_enable_and]
        set enable [odb::dbNet_create $block [$gate getName]_enable]
        [$and_gate findITerm A] connect [[$outer findITerm GATE] getNet]
        [$and_gate findITerm B] connect [[$gate findITerm GATE] getNet]
        [$and_gate findITerm X] connect $enable
        [$gate findITerm GATE] connect $enable
        [$gate findITerm CLK] connect [[$outer findITerm CLK] getNet]
        incr merged
    }
}

# An outer gate that clocked only inner gates now drives nothing
set removed 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set loads [llength [lsearch -all -inline -not -exact \
        [lmap iterm [$output getITerms] { $iterm isInputSignal }] 0]]
    if {$loads || [llength [$output getBTerms]]} continue
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $output
    incr removed
}
puts "clock gates: [llength $gates], moved onto their outer gate's clock: $merged, left without loads and removed: $removed"

# ============================================================================
# Scan flops
# ============================================================================
# Replaced before the grid, because scan_replace crashes on IHP once the grid
# exists. The chains are stitched on the placed database.
set_dft_config -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "scan_in\[{}\]" -scan_out_name_pattern "scan_out\[{}\]"
scan_replace

# Until the chains are stitched, every scan flop holds its own value in
# shift and takes its enable from scan_en, so no scan pin floats.
set scan_enable [$block findNet $test_enable_port]
set scan_masters [dict values $scan_cells]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block [$inst getName]_q]
        [$inst findITerm Q] connect $output
    }
    [$inst findITerm SCD] connect $output
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
}
puts "scan flops: $scan_flops"

# ============================================================================
# Outline
# ============================================================================
proc cell_area {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    list $cells $macros
}

lassign [cell_area $block] cells_area macros_area
set needed_core [expr {($cells_area + $macros_area) / $target_util}]
puts [format "cell area %.0f um2, macro area %.0f um2, core for %.0f%%: %.0f um2" \
    $cells_area $macros_area [expr {100 * $target_util}] $needed_core]

set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y \
                    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts [format "core %.2f x %.2f um, utilization %.1f%%" [expr {$core_x1 - $core_x0}] \
    [expr {$core_y1 - $core_y0}] \
    [expr {100 * ($cells_area + $macros_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# ============================================================================
# Tracks and parasitics
# ============================================================================
# The platform's tracks miss the cells' grid. Metal1 to Metal5 follow the
# site width in x and 0.42 in y, the top metals keep the platform's pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
set_layer_parasitics

# ============================================================================
# Macros
# ============================================================================
proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc grid {value step} {
    expr {round($value / $step) * $step}
}

proc place {inst x y orientation} {
    set x [grid $x 0.48]
    set y [grid $y 0.005]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

set capture  [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set combiner [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set profile  [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $capture] != 8 || [llength $combiner] != 3 || [llength $profile] != 1} {
    error "expected 8 capture, 3 combiner and 1 profile macros"
}

# Capture rows: B0 to B3 along the south edge, mirrored so that their pins
# face north, with the demodulator pins between B1 and B2. B4 to B7 and P
# along the north edge, pins facing south.
lassign [size_of [lindex $capture 0]] bank_width bank_height
set x $core_x0
foreach bank [lrange $capture 0 3] index {0 1 2 3} {
    place $bank $x $core_y0 MX
    set x [expr {$x + $bank_width + ($index == 1 ? $dm_gap : $macro_spacing)}]
}
set dm_gap_x0 [expr {$core_x0 + 2 * $bank_width + $macro_spacing}]
set dm_gap_x1 [expr {$dm_gap_x0 + $dm_gap}]

set x $core_x0
foreach bank [concat [lrange $capture 4 7] $profile] {
    lassign [size_of $bank] width height
    place $bank $x [expr {$core_y1 - $height}] R0
    set x [expr {$x + $width + $macro_spacing}]
}
set profile_x1 [expr {$x - $macro_spacing}]

# Combiner row: centred in the east half, 120 um below the north row, pins
# facing south into the lower channel where the combiner logic and the
# lanes sit
lassign [size_of [lindex $combiner 0]] comb_width comb_height
set row_width [expr {3 * $comb_width + 2 * $macro_spacing}]
set x [expr {($core_x0 + $core_x1) / 2 + (($core_x1 - $core_x0) / 2 - $row_width) / 2}]
set comb_y [expr {$core_y1 - $bank_height - $upper_channel - $comb_height}]
foreach bank $combiner {
    place $bank $x $comb_y R0
    set x [expr {$x + $comb_width + $macro_spacing}]
}

# ============================================================================
# Rows, halos and blockages
# ============================================================================
# Rows are cut around every macro with its halo, which also closes the 20 um
# slots between macros of a row.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The pin edge of each macro gets a wider keep-out, so that its 100 or more
# pins can be reached without cells in the way.
foreach inst [concat $capture $combiner $profile] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set pin_edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
    set depth [expr {round($channel_halo * $dbu)}]
    if {[$inst getOrient] eq "MX"} {
        odb::dbBlockage_create $block $x0 $pin_edge $x1 [expr {$pin_edge + $depth}]
    } else {
        odb::dbBlockage_create $block $x0 [expr {$pin_edge - $depth}] $x1 $pin_edge
    }
}

# The channel above the combiner row is kept for routing during global
# placement. Cells placed there split the lanes and the combiner across the
# row, whose Metal1 to Metal4 blockage made their nets and gated clocks
# detour by 400 um and more at global route (setup -2.2 ns). The soft
# blockage still admits repair and clock buffers.
set row_box   [[lindex $combiner 0] getBBox]
set row_x0    [$row_box xMin]
set row_x1    [[[lindex $combiner end] getBBox] xMax]
set north_y0  [[[lindex $capture 4] getBBox] yMin]
set upper_channel_blockage [odb::dbBlockage_create $block $row_x0 [$row_box yMax] $row_x1 $north_y0]
$upper_channel_blockage setSoft

# The upper part of the demodulator gap between B1 and B2 is kept for routing
# during global placement: the FIFO's cells keep the part by the pins. With
# the gap filled by bank mux cells, their nets left it past the corners of
# the two banks' pin edges and overflowed three gcells there at global route.
set dm_fifo_depth 70.0
set dm_gap_blockage [odb::dbBlockage_create $block \
    [expr {round(($dm_gap_x0 + $macro_halo) * $dbu)}] \
    [expr {round(($core_y0 + $dm_fifo_depth) * $dbu)}] \
    [expr {round(($dm_gap_x1 - $macro_halo) * $dbu)}] \
    [expr {round(($core_y0 + $bank_height + $channel_halo) * $dbu)}]]
$dm_gap_blockage setSoft

# ============================================================================
# Pins
# ============================================================================
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    return $names
}

# Demodulator port with its clock and reset, in the gap between B1 and B2
set dm_pins [ports {clk_dm rst_dm_n dm_*}]
set_io_pin_constraint -pin_names $dm_pins \
    -region [format "bottom:%.2f-%.2f" [expr {$dm_gap_x0 + 2}] [expr {$dm_gap_x1 - 2}]]

# AHB-Lite, its clock and the interrupt, north-east beside the register file
set ahb_pins [ports {hclk ahb_* irq}]
set_io_pin_constraint -pin_names $ahb_pins \
    -region [format "top:%.2f-%.2f" [expr {$profile_x1 + 40}] [expr {$core_x1 - 40}]]

# Core clock, reset and test on the west edge, in the central band
set west_pins [ports {clk_core rst_core_n scan_en test_mode scan_in[*] scan_out[*]}]
set band_y0 [expr {$core_y0 + $bank_height + 40}]
set band_y1 [expr {$core_y1 - $bank_height - 40}]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.2f-%.2f" $band_y0 $band_y1]

place_pins -hor_layers $pin_layer_we -ver_layers $pin_layer_ns -exclude right:*

# ============================================================================
# Checks and write
# ============================================================================
report_design_area
check_setup -verbose > $report_dir/floorplan_check_setup.txt

write_db $build_dir/2_1_floorplan.odb
write_verilog $build_dir/2_1_floorplan.v
