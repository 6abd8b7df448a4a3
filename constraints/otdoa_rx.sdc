# ----------------------------------------------------------------------------
# otdoa_rx.sdc : clocks, resets and crossings of both modes
# ----------------------------------------------------------------------------
# Sourced by func.sdc and shift.sdc after they set period, uncertainty,
# test_value and crossing_bound. The port budgets of each mode follow in the
# mode's own file.

# ============================================================================
# Clocks
# ============================================================================
foreach clock {clk_core hclk clk_dm} {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
    set_clock_uncertainty -setup $uncertainty($clock) [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================
# scan_en and test_mode are static in each mode: both 0 in func, both 1 in
# shift.
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# ============================================================================
# Variation
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Drive and load
# ============================================================================
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ============================================================================
# Mean clock arrival
# ============================================================================
# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# ============================================================================
# Asynchronous resets
# ============================================================================
# rst_core_n is asserted at any time and released through the core reset
# synchronizer, so it is bounded to one core period, with no hold check.
# Its input delay only names the domain.
set_input_delay {*}[at_mean_arrival clk_core] 0.0 [get_ports rst_core_n]
set_max_delay $period(clk_core) -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# rst_dm_n likewise through the demodulator reset synchronizer, bounded to
# one clk_dm period, with no hold check.
set_input_delay {*}[at_mean_arrival clk_dm] 0.0 [get_ports rst_dm_n]
set_max_delay $period(clk_dm) -ignore_clock_latency -from [get_ports rst_dm_n]
set_false_path -hold -from [get_ports rst_dm_n]

# ============================================================================
# Crossings
# ============================================================================
# The three clocks are asynchronous. Each crossing is bounded to the
# shortest period so that Gray pointer bits and toggles arrive within one
# cycle of the fastest clock, and its hold check is dropped because the
# receiver tolerates any arrival.

# Synchronizer first stages: reset links, toggle receivers, FIFO pointers
set core_first_stages [get_cells {u_core_host_link.u_*_sync.stage1 u_core_dm_link.u_*_sync.stage1
                                  u_control.u_*_receiver.u_sync.stage1 u_fifo.gen_wr_sync*.u_sync.stage1}]
set host_first_stages [get_cells {u_host_core_link.u_*_sync.stage1 u_regfile.u_*_receiver.u_sync.stage1}]
set dm_first_stages   [get_cells {u_dm_core_link.u_*_sync.stage1 u_fifo.gen_rd_sync*.u_sync.stage1}]

# Toggles and alive flags into the core synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {hclk clk_dm}] -to $core_first_stages
set_false_path -hold -from [get_clocks {hclk clk_dm}] -to $core_first_stages

# Toggles and alive flags into the hclk synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $host_first_stages
set_false_path -hold -from [get_clocks clk_core] -to $host_first_stages

# Read pointer and alive flags into the clk_dm synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $dm_first_stages
set_false_path -hold -from [get_clocks clk_core] -to $dm_first_stages

# FIFO words are read by the core only behind the synchronized write
# pointer, and are not written again until the read pointer has come back.
set fifo_words [get_cells u_fifo.storage*]
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]

# Configuration and the profile read address are held static by the
# register file from before the start or request toggle until the core has
# taken them. An AHB reset that clears them while a toggle crosses also
# lowers the host link, which stops the core before it uses them.
set host_held [get_cells {u_regfile.cfg_* u_regfile.preq_addr*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $host_held -to [get_clocks clk_core]
set_false_path -hold -from $host_held -to [get_clocks clk_core]

# Results and profile read data change only at the core's report or read
# answer and have no reset, so they are static from before the done or
# acknowledge toggle until the register file has taken them, also when the
# core is reset while the toggle crosses.
set core_held [get_cells {u_control.res_* u_control.pack_data*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_held -to [get_clocks hclk]
set_false_path -hold -from $core_held -to [get_clocks hclk]
