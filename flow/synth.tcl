# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of otdoa_rx
# ----------------------------------------------------------------------------
yosys -import
source flow/settings.tcl

set libs     [corner_libs $synth_corner]
set cell_lib [lindex $libs 0]

# ============================================================================
# Read
# ============================================================================
foreach lib $libs { read_liberty -lib $lib }
read_slang --top $design_name {*}$rtl_files
hierarchy -check -top $design_name

# Assertions are for simulation only
chformal -remove
delete t:\$print

# ============================================================================
# Generic synthesis, flat
# ============================================================================
# Booth encoding halves the partial products of every multiplier
synth -top $design_name -flatten -booth -run :coarse

# The coarse steps of synth follow by hand, so that the sign-off comparison
# with the RTL can pair every register by name. With the stock steps,
# memory_share widened register arrays (the CORDIC's point[4] became
# point[1]), memory_dff took three flops into a read port, and opt_merge
# merged equal registers such as the two lanes' operands.
yosys proc

# Equal registers stay apart
setattr -set keep 1 t:\$*ff* t:\$*dlatch*

check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
booth
alumacc
share
opt
# Register arrays keep their words and read ports
memory -nomap -nordff -nowiden
opt_clean
opt -full
synth -top $design_name -run fine:check -noabc

# ============================================================================
# Clock gates
# ============================================================================
# clockgate can only tie the test enable, so every inserted gate is rewired
# to scan_en afterwards. Without that, a gate whose enable is low in shift
# would stop the shift clock of its registers.
clockgate -pos $clock_gate_cell $clock_gate_ports -tie_lo $clock_gate_test \
    -min_net_size $clock_gate_min
opt_clean

yosys cd $design_name
set gates [tee -q -s result.string select -list t:$clock_gate_cell]
set rewired 0
foreach gate [split [string trim $gates] "\n"] {
    set gate [lindex [split $gate /] end]
    connect -port $gate $clock_gate_test $test_enable_port
    incr rewired
}
yosys cd ..
puts "clock gates with $clock_gate_test on $test_enable_port: $rewired"

# ============================================================================
# Mapping
# ============================================================================
# Flops keep the names of their registers for equivalence and for the SDC
splitnets
yosys rename -wire -move-to-cell t:*DFF*

set dont_use {}
foreach cell $dont_use_cells { lappend dont_use -dont_use $cell }

dfflibmap -liberty $cell_lib {*}$dont_use
opt

setundef -zero

# The platform's default script gives slow logic on IHP, so both scripts
# here map for delay against the core period.
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell sg13g2_buf_4"
puts $constraint "set_load 6.0"
close $constraint

set liberty_args {}
foreach lib $libs { lappend liberty_args -liberty $lib }
abc -script $abc_script -liberty $cell_lib {*}$dont_use \
    -constr $constraint_file -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# ============================================================================
# Checks and reports
# ============================================================================
tee -o $report_dir/synth_check.txt check
check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args

tee -q -o $report_dir/synth_stat.json stat -json {*}$liberty_args

# Summary: cells, area, scan and registers by clock domain
set area {}
foreach lib $libs {
    set cell ""
    foreach line [split [read [open $lib]] "\n"] {
        if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} { set cell $name }
        if {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            dict set area $cell $value
            set cell ""
        }
    }
}

set stat [json::json2dict [read [open $report_dir/synth_stat.json]]]
set counts [dict get $stat design num_cells_by_type]

set totals {cells 0 buffers 0 ties 0 macros 0 flops 0 cell_area 0.0 buffer_area 0.0 macro_area 0.0 scan_area 0.0}
dict for {cell count} $counts {
    set each [dict get $area $cell]
    if {$cell in $macro_masters} {
        dict incr totals macros $count
        dict set totals macro_area [expr {[dict get $totals macro_area] + $count * $each}]
        continue
    }
    dict incr totals cells $count
    dict set totals cell_area [expr {[dict get $totals cell_area] + $count * $each}]
    if {[string match sg13g2_buf_* $cell]} {
        dict incr totals buffers $count
        dict set totals buffer_area [expr {[dict get $totals buffer_area] + $count * $each}]
    }
    if {[string match sg13g2_tie* $cell]} { dict incr totals ties $count }
    if {[dict exists $scan_cells $cell]} {
        dict incr totals flops $count
        set twin [dict get $area [dict get $scan_cells $cell]]
        dict set totals scan_area [expr {[dict get $totals scan_area] + $count * ($twin - $each)}]
    }
}

set logic_area [expr {[dict get $totals cell_area] - [dict get $totals buffer_area]}]
set placed_area [expr {$logic_area + [dict get $totals scan_area]}]

set summary [open $report_dir/synth_summary.txt w]
puts $summary [format "%-34s %14s" item value]
puts $summary [format "%-34s %14d" "standard cells" [dict get $totals cells]]
puts $summary [format "%-34s %14d" "buffers from mapping" [dict get $totals buffers]]
puts $summary [format "%-34s %14d" "logic cells (no buffers, ties)" \
    [expr {[dict get $totals cells] - [dict get $totals buffers] - [dict get $totals ties]}]]
puts $summary [format "%-34s %14d" "macros" [dict get $totals macros]]
puts $summary [format "%-34s %14.1f" "cell area (um2)" [dict get $totals cell_area]]
puts $summary [format "%-34s %14.1f" "buffer area (um2)" [dict get $totals buffer_area]]
puts $summary [format "%-34s %14.1f" "cell area without buffers (um2)" $logic_area]
puts $summary [format "%-34s %14.1f" "scan flop increase (um2)" [dict get $totals scan_area]]
puts $summary [format "%-34s %14.1f" "cell area with scan (um2)" $placed_area]
puts $summary [format "%-34s %14.1f" "macro area (um2)" [dict get $totals macro_area]]
set core_area [expr {($placed_area + [dict get $totals macro_area]) / $target_util}]
puts $summary [format "%-34s %14.1f" "core area at 52% (um2)" $core_area]

# Core of that area inside a 4:1 die, in whole rows and sites
set offset [expr {2 * ($aspect_ratio * $margin_y - $margin_x)}]
set height [expr {(sqrt($offset ** 2 + 4 * $aspect_ratio * $core_area) - $offset) / (2 * $aspect_ratio)}]
set height [expr {round($height / $row_height) * $row_height}]
set width  [expr {round(($aspect_ratio * ($height + 2 * $margin_y) - 2 * $margin_x) / 0.48) * 0.48}]
puts $summary [format "%-34s %14s" "core outline, die 4:1 (um)" [format "%.2f x %.2f" $width $height]]
puts $summary ""
puts $summary [format "%-34s %14s %8s" "clock domain" flops gates]
foreach clock $clock_ports {
    set tree "w:$clock %co*:+$clock_gate_cell\[CLK,GCLK\]"
    set flops [tee -q -s result.string select -count {*}$tree %co1 t:*df* %i]
    set gates [tee -q -s result.string select -count {*}$tree t:$clock_gate_cell %i]
    puts $summary [format "%-34s %14d %8d" $clock [lindex $flops 0] [lindex $gates 0]]
}
puts $summary [format "%-34s %14d" "all flops" [dict get $totals flops]]
close $summary

# ============================================================================
# Write
# ============================================================================
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
