# ----------------------------------------------------------------------------
# clip.sdc : additions of the clip revision, after the mode's own file
# ----------------------------------------------------------------------------
# The capture writer's receiver of the clip acknowledge toggle is a core
# first stage like those of constraints/otdoa_rx.sdc (core_first_stages),
# which the base revision lacks. The register file's receiver of the clip
# toggle, u_regfile.u_clip_receiver, is already among host_first_stages by
# its name.
set clip_first_stages [get_cells u_writer.u_clip_ack_receiver.u_sync.stage1]
if {[llength $clip_first_stages] != 1} { error "clip.sdc: no clip acknowledge receiver" }
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to $clip_first_stages
set_false_path -hold -from [get_clocks hclk] -to $clip_first_stages
