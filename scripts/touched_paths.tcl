# ----------------------------------------------------------------------------
# touched_paths.tcl : slack through the nets that an ECO touched
# ----------------------------------------------------------------------------
# Run as: BUILD_DIR=dir MODE=func|shift openroad -exit -no_init scripts/touched_paths.tcl
# Reads the ECO stage's database, its extraction and its list of touched
# nets, and fails on a negative slack or on a net that it can't find.
source flow/settings.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} { error "MODE is func or shift" }

read_views
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    set spef $build_dir/metal_eco_$corner.spef
    if {![file exists $spef]} { error "no extraction $spef" }
    read_spef -corner $corner $spef
}
set block [ord::get_db_block]

set list_file $report_dir/metal_eco_nets.txt
if {![file exists $list_file]} { error "no list of touched nets $list_file" }
set names [split [string trim [exec cat $list_file]] "\n"]
if {![llength $names]} { error "$list_file lists no net" }

# ============================================================================
# Slack per net, corner and check
# ============================================================================
proc worst {net corner delay} {
    set paths [find_timing_paths -through $net -path_delay $delay -scenes $corner -group_path_count 1 \
                   -endpoint_path_count 1]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

set report [open $report_dir/touched_paths_$mode.txt w]
puts $report "Paths through the nets of the metal ECO, $mode mode, extracted (ns)"
puts $report [format "%-36s %9s %9s %9s %9s" net "setup slow" "setup fast" "hold slow" "hold fast"]
set failures 0
set unconstrained 0
foreach name $names {
    set net [get_nets -quiet $name]
    if {![llength $net]} { set net [get_nets -quiet [string map {\\ ""} $name]] }
    if {![llength $net]} {
        puts $report "$name: not found"
        incr failures
        continue
    }
    set row [format "%-36s" $name]
    set constrained 0
    foreach {delay corner} {max slow max fast min slow min fast} {
        set slack [worst $net $corner $delay]
        if {$slack eq ""} {
            append row [format " %9s" "-"]
            continue
        }
        set constrained 1
        append row [format " %9.3f" $slack]
        if {$slack < 0} { incr failures }
    }
    if {!$constrained} { incr unconstrained }
    puts $report $row
}
puts $report "nets: [llength $names], without a timed path: $unconstrained, failures: $failures"
close $report
puts [exec cat $report_dir/touched_paths_$mode.txt]
if {$failures} { error "touched paths: $failures failures in $mode mode" }
