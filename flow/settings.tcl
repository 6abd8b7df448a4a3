# ----------------------------------------------------------------------------
# settings.tcl : flow settings of otdoa_rx by stage
# ----------------------------------------------------------------------------
# Sourced by Yosys (yosys -c) and by every OpenROAD stage, from the project root.

package require json

# ============================================================================
# Design
# ============================================================================
set design_file   design.json
if {[info exists ::env(DESIGN_FILE)]} { set design_file $::env(DESIGN_FILE) }
set design        [json::json2dict [read [open $design_file]]]
set design_name   [dict get $design top]
set rtl_files     [dict get $design files]
set macro_masters [dict get $design macros]

# A trial build goes to its own folder (BUILD_DIR)
set build_dir   build/$design_name
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
set report_dir  $build_dir/reports
set log_dir     $build_dir/logs
file mkdir $build_dir $report_dir $log_dir

# ============================================================================
# Kit views
# ============================================================================
# Views are read where the kit and the ORFS platform keep them. A macro is
# taken from the kit's SRAM folder first: the platform's copies of the SRAM
# Liberty give max_capacitance in farads on a picofarad scale (6.4e-14), which
# stops the resizer (RSZ-0169).
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

# corner     cell library            macro library
set corners {
    slow      slow_1p08V_125C        slow_1p08V_125C
    fast      fast_1p32V_m40C        fast_1p32V_m55C
    typical   typ_1p20V_25C          typ_1p20V_25C
}

proc kit_view {name kind} {
    foreach folder [list $::sram_dir $::platform_dir] {
        set path $folder/$kind/$name.$kind
        if {[file exists $path]} { return $path }
    }
    error "no $kind view of $name in the platform or the kit"
}

proc corner_libs {corner} {
    foreach {name cells macros} $::corners {
        if {$name ne $corner} continue
        set libs [list $::platform_dir/lib/sg13g2_stdcell_$cells.lib]
        foreach master $::macro_masters {
            lappend libs [kit_view ${master}_$macros lib]
        }
        return $libs
    }
    error "unknown corner $corner"
}

proc macro_lefs {} {
    lmap master $::macro_masters { kit_view $master lef }
}

# ============================================================================
# Synthesis
# ============================================================================
set synth_corner      slow
set synth_period_ps   8510
# The area script (map -B 0.9 against the period) placed faster than the
# delay script at two lanes: -2.52 against -3.01 ns before repair, with 6%
# fewer cells and 9% less area.
set abc_variant       area
if {[info exists ::env(ABC_VARIANT)]} { set abc_variant $::env(ABC_VARIANT) }

# ABC scripts without the platform's 'buffer -c', which fanned every net out
# through tens of thousands of buffers that the floorplan then removed. The
# resizer buffers the placed netlist instead.
set abc_scripts {
    area    {strash; dch; map -B 0.9; topo; stime -c; upsize -c; dnsize -c}
    delay   {&get -n; &st; &dch; &nf; &st; &syn2; &if -g -K 6; &synch2; &nf;
             &st; &syn2; &if -g -K 6; &synch2; &nf; &put;
             topo; stime -c; upsize -c; dnsize -c}
}
set abc_script +[string map {"\n" " "} [dict get $abc_scripts $abc_variant]]
set clock_gate_cell   sg13g2_slgcp_1
set clock_gate_ports  GATE:CLK:GCLK
set clock_gate_test   SCE
set clock_gate_min    4
set test_enable_port  scan_en
set tie_high          {sg13g2_tiehi L_HI}
set tie_low           {sg13g2_tielo L_LO}
set clock_ports       {clk_core hclk clk_dm}

# Clock gates are placed by hand or by clockgate only, the scan flops by the
# scan step, and the wide drive of dfrbp_2 is left to the resizer.
set dont_use_cells {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_sdfbbp_1
    sg13g2_sdfrbp_1
    sg13g2_sdfrbp_2
    sg13g2_sdfrbpq_1
    sg13g2_sdfrbpq_2
}

# ============================================================================
# Floorplan
# ============================================================================
# The outline is frozen. It was derived from the frozen two-lane synthesis
# with scan flops counted: 0.980 mm2 of cells and 1.463 mm2 of macros at 52%
# give 4.70 mm2 of core. The die is 4:1, and the core is a whole number of
# sites (0.48 um) and rows (3.78 um). The stitch predictor's cells put the
# floorplan at 58.7% in this outline, against the specification's 52%: an
# open item in signoff/pending, judged by scripts/check_floorplan.tcl.
set site            CoreSite
set target_util     0.52
set aspect_ratio    4.0
set core_width      4364.64
set core_height     1073.52
set margin_x        10.08
set margin_y        11.34
set row_height      3.78

# Macro plan
set macro_spacing   20.0
set dm_gap          80.0
set macro_halo      10.0
set channel_halo    20.0

# The combiner row stands high in the band, so that the lower channel holds
# both lanes with their logic, and only short buses cross the upper one
set upper_channel   120.0

# Pins
set pin_layer_ns    Metal2
set pin_layer_we    Metal3

# Scan flops replace plain ones before the grid, because scan_replace
# crashes on IHP once the grid exists.
set scan_cells {
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}

# ============================================================================
# Power grid
# ============================================================================
set rail_width       0.44
set tm1_strap_width  5.0
set tm1_strap_pitch  75.6
set tm1_strap_offset 18.9
set macro_m5_width   2.0
set macro_m5_pitch   40.0

# Core straps on Metal5, VDD then VSS half a pitch above, each centred
# between two rails. pdngen measures this offset to the strap's centre: at
# the lower edge, every strap lay on a VDD rail (PDN-0179).
set core_m5_width    2.0
set core_m5_pitch    $tm1_strap_pitch
set core_m5_offset   [expr {5.5 * $row_height}]
set core_m5_spacing  [expr {$core_m5_pitch / 2 - $core_m5_width}]

# ============================================================================
# Placement
# ============================================================================
set min_route_layer  Metal2
set max_route_layer  Metal5
set place_density    0.62
set setup_margin     0.2
set repair_max_util  70
set repair_tns       100
set threads          8
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set spare_cells {
    sg13g2_nand2_2 6
    sg13g2_nor2_2  6
    sg13g2_inv_2   6
    sg13g2_a21oi_1 4
    sg13g2_o21ai_1 4
    sg13g2_mux2_1  4
    sg13g2_xor2_1  4
    sg13g2_buf_4   2
}
set spare_units      {u_writer u_combiner u_regfile}

# Free sites kept for the clip change beside each unit, twice the cell area
# that the patched synthesis adds there (eco/clip_count.txt, scan flops
# counted): 1,190 um2 at the capture writer, 763 at the combiner and 538 at
# the register file.
# unit           width    height (um)
set spare_room {
    u_writer     {62.88   37.80}
    u_combiner   {50.40   30.24}
    u_regfile    {47.52   22.68}
}

# ============================================================================
# OpenROAD session procedures
# ============================================================================
proc read_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef [macro_lefs] { read_lef $lef }
}

proc read_corner_libs {corner} {
    foreach lib [corner_libs $corner] { read_liberty $lib }
}

proc set_layer_parasitics {} {
    set ::env(MIN_ROUTING_LAYER) $::min_route_layer
    set ::env(MAX_ROUTING_LAYER) $::max_route_layer
    source $::platform_dir/setRC.tcl
}

# A buffer between a port and its net, placed at the pin inside the core,
# for the stitcher and placement. The port keeps its net, which keeps the
# port's name in the netlist, and the cells move to a new net behind the
# buffer.
set port_buffer_cell sg13g2_buf_4

proc buffer_port {bterm} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::port_buffer_cell]
    set net    [$bterm getNet]
    set name   port_[string map {[ _ ] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master $name]
    set inner  [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] { $iterm connect $inner }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    set core [$block getCoreArea]
    set pin  [[$bterm getBPins] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The net behind a port's buffer, where it has one
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
        set iterm [lindex $iterms 0]
        set inst [$iterm getInst]
        if {[string match port_* [$inst getName]]} {
            set other [expr {[[$iterm getMTerm] getName] eq "A" ? "X" : "A"}]
            return [[$inst findITerm $other] getNet]
        }
    }
    return $net
}
