# ----------------------------------------------------------------------------
# handoff.tcl : chip integration views of otdoa_rx at one corner
# ----------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $threads

# ============================================================================
# Design
# ============================================================================
# One corner per session. With several corners loaded, write_timing_model
# gave the fast corner's model slow-corner delays.
if {![info exists ::env(CORNER)]} { error "CORNER is not set (slow, fast or typical)" }
set corner $::env(CORNER)

# MODE=shift writes only that mode's SDC, in a session of its own. The clip
# revision's build folder takes its own constraints.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} { error "MODE is func or shift" }
set sdc_file constraints/$mode.sdc
if {[string match *_clip* [file tail $build_dir]]} { set sdc_file constraints/clip_$mode.sdc }

read_views
read_corner_libs $corner
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block       [ord::get_db_block]
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

if {$mode eq "shift"} {
    write_sdc $handoff_dir/${design_name}_shift.sdc
    puts "shift mode SDC written from $sdc_file"
    exit
}

# ============================================================================
# Detailed routes
# ============================================================================
# OpenRCX extracts detailed routes only, and a net without one would be
# missing from the SPEF, so every signal net must be routed.
set signal_nets 0
set unrouted    0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signal_nets
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "signal nets: $signal_nets, without a detailed route: $unrouted"

# ============================================================================
# Parasitics
# ============================================================================
# HANDOFF_ESTIMATE=1 takes placement estimates instead, for a trial of this
# script on a database that stopped before detailed routing. Its files are
# named and marked as estimates.
set estimate [expr {[info exists ::env(HANDOFF_ESTIMATE)] && $::env(HANDOFF_ESTIMATE)}]
set stem     ${design_name}_$corner
if {$estimate} { append stem _estimate }
set spef_file $handoff_dir/$stem.spef

proc mark_estimate {path comment} {
    set source [open $path r]
    set target [open $path.new w]
    puts $target $comment
    fcopy $source $target
    close $source
    close $target
    file rename -force $path.new $path
}

if {$estimate} {
    set warning "ESTIMATE: placement parasitics (HANDOFF_ESTIMATE=1), not extracted, not for sign-off"
    puts "WARNING $warning"
    set_layer_parasitics
    estimate_parasitics -placement -spef_file $spef_file
    mark_estimate $spef_file "// $warning"
} else {
    if {$unrouted > 0} {
        error "$unrouted of $signal_nets signal nets in $build_dir/6_final.odb have no detailed route\
               (HANDOFF_ESTIMATE=1 writes placement estimates for a trial)"
    }

    # Each corner's SPEF has sign-off's capacitance scaling, and the timing
    # model below is written from it
    source flow/rc_scale.tcl
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $handoff_dir/${stem}_nominal.spef
    write_corner_spef $handoff_dir/${stem}_nominal.spef $spef_file $corner
    file delete $handoff_dir/${stem}_nominal.spef
    read_spef $spef_file
}

# ============================================================================
# Layout, netlist and constraints
# ============================================================================
# Every layer that the block uses, Metal1 to TopMetal1, is closed by one
# rectangle over the extent of its shapes, and TopMetal2 stays open for the
# chip. No holes are cut for the pins, which lie under these covers.
if {$corner eq "typical"} {
    file copy -force $build_dir/6_final.gds $handoff_dir/$design_name.gds
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} \
        $handoff_dir/$design_name.v
    write_sdc $handoff_dir/${design_name}_func.sdc
}

# ============================================================================
# Timing model
# ============================================================================
# The chip's own timing drives the block's pins, so the buf_2 driving cell
# of the constraints would count twice: on every data input, and in the
# insertion delay of every clock arc. OpenSTA has no command to remove a
# driving cell, so each is cleared through the command beneath
# set_driving_cell, and the port keeps the transition that the cell gave it.
# The SDC above is written first, because it would lose the driving cells.
set input_slews {}
foreach port [all_inputs] {
    lappend input_slews $port [get_property $port slew_max_rise] [get_property $port slew_max_fall]
}
foreach {port rise fall} $input_slews {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
    set_input_transition -rise $rise $port
    set_input_transition -fall $fall $port
}

write_timing_model -library_name $stem $handoff_dir/$stem.lib
if {$estimate} {
    mark_estimate $handoff_dir/$stem.lib "/* $warning */"
    puts "WARNING $warning"
}

foreach view [lsort [glob $handoff_dir/*]] {
    puts [format "%-48s %12d" $view [file size $view]]
}
