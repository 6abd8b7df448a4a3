# ----------------------------------------------------------------------------
# otdoa_rx_clip.toml : sign-off configuration of the clip revision
# ----------------------------------------------------------------------------
# The clip change order applied by ECO (flow/clip_eco.tcl) to the base's
# routed database. The RTL and bench are the patched copies that
# eco/apply.sh writes to build/eco/rtl; files.synth is the patched RTL's
# synthesis, against which the equivalence check proves the ECO netlist.
include = ["signoff/otdoa_rx.limits.toml", "signoff/otdoa_rx.power.toml"]
name    = "otdoa_rx_clip"
design  = "eco/design_clip.json"
patience = 5

[files]
synth = "build/otdoa_rx_clip/1_synth.v"
odb   = "build/otdoa_rx_clip/6_final.odb"
gds   = "build/otdoa_rx_clip/6_final.gds"

# ============================================================================
# The ECO against the base
# ============================================================================
# Ports, pins and their order, the outline and the clock tree stay as the
# base's routed database has them. The new registers join existing clock
# leaves, and the tree's item counts them as new sinks.
[frozen]
start  = "build/otdoa_rx/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_writer.clip_pending", "u_writer.clip_outstanding", "u_writer.u_clip_sender.toggle",
          "u_writer.u_clip_ack_receiver.*", "u_combiner.result_overflow*", "u_regfile.clip_flag",
          "u_regfile.u_clip_ack_sender.toggle", "u_regfile.u_clip_receiver.*"]
reason = "the 15 registers of the clip change order, each on an existing leaf of its unit's clock (flow/clip_eco.tcl)"

# At most 400 of the base's cells move or change size
[[goal]]
figure = "eco_cells_changed"
value  = "cells_moved + cells_resized"
max    = 400

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/clip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clip_shift.sdc"]

# ============================================================================
# Ports outside the locked budgets
# ============================================================================
# Scan shift runs every port at 25 MHz, with budgets of 40% of the period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Scan inputs in the functional mode, held off by scan_en, at 40% of the
# period of their chain's clock as in shift
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_pct = [0.0, 40.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Clock, reset and test pins of the functional mode
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "sg13g2_buf_2"
load_ff = 20

# ============================================================================
# Extra benches
# ============================================================================
# Core and demodulator port resets against results, abort reports and
# profile data in flight
[[extra_bench]]
top      = "reset_race_tb"
files    = ["tests/bench/reset_race_tb.sv"]
plusargs = ["+test=done_race", "+test=abort_race", "+test=profile_race", "+test=dm_ready"]

# First path of a clean single path at five and eight hops, with the reset
# THRESHOLD, and a profile with no path (model/fault_cases.py); the first
# path of two equal paths at eight hops (model/stitch_cases.py)
[[extra_bench]]
top      = "otdoa_rx_tb"
files    = ["build/eco/rtl/tb/otdoa_rx_tb.sv"]
plusargs = ["+test=small +cases=tests/fixes/sidelobe_5", "+test=small +cases=tests/fixes/sidelobe_8",
            "+test=small +cases=tests/fixes/no_path", "+test=small +cases=tests/fixes/stitch_8"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ============================================================================
# Netlist structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[24]",
          "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
          "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word-aligned, htrans[1] alone tells a transfer from IDLE or BUSY, and no register has write bits 14, 15 or 24 to 31"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched on the placed database, and each scan_out is its chain end ANDed with test_mode"

# ============================================================================
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_done_sender.toggle", "u_control.u_pack_sender.toggle", "u_regfile.u_abort_sender.toggle",
          "u_regfile.u_preq_sender.toggle", "u_regfile.u_start_sender.toggle"]
reason = "request and acknowledge toggles between hclk and clk_core, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.rd_gray", "u_fifo.wr_gray"]
reason = "Gray-coded pointers of the demodulator FIFO, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_dm_n"]
modes  = ["func"]
reason = "asynchronous assertion, synchronous release through each domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_dm_link.alive", "u_core_dm_link.u_alive_sync.stage2", "u_core_host_link.alive",
          "u_core_host_link.u_alive_sync.stage2", "u_dm_core_link.alive", "u_dm_core_link.u_alive_sync.stage2",
          "u_host_core_link.alive", "u_host_core_link.u_alive_sync.stage2"]
modes  = ["func"]
reason = "a domain link clears its crossing flops while the other domain is in reset, and its alive flag is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.storage"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.cfg_threshold", "u_regfile.cfg_subframe", "u_regfile.cfg_seq_offset", "u_regfile.cfg_power_shift",
          "u_regfile.cfg_num_occasions", "u_regfile.cfg_num_hops", "u_regfile.cfg_crs", "u_regfile.cfg_cell_id"]
reason = "configuration is held while a measurement runs and taken by clk_core on the synchronized start toggle; an AHB reset that clears it also lowers the host link, which stops the core"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.preq_addr"]
reason = "the profile read address is held from before its request toggle until the core has answered, and taken by clk_core on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_control.res_sweep_cycles", "u_control.pack_data", "u_control.res_peak", "u_control.res_path_bin",
          "u_control.res_noise", "u_control.res_fraction", "u_control.res_detected", "u_control.res_aborted"]
reason = "results and profile data have no reset and change only at the report or read answer, so they are held through a core reset until hclk takes them on the synchronized done or pack toggle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_writer.u_clip_sender.toggle", "u_regfile.u_clip_ack_sender.toggle"]
reason = "clip event toggle from the capture writer to hclk and its acknowledge back, each into a two-flop synchronizer; the writer sends the next toggle only after the acknowledge of the last (pending flag and acknowledged toggle, specification section 8), so no two toggles meet between hclk samples"
