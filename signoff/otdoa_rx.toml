# ----------------------------------------------------------------------------
# otdoa_rx.toml : sign-off configuration of the base revision
# ----------------------------------------------------------------------------
include = "signoff/otdoa_rx.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/otdoa_rx/1_synth.v"
odb   = "build/otdoa_rx/6_final.odb"
gds   = "build/otdoa_rx/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
# Macros
# ============================================================================
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched on the placed database, and each scan_out is its chain end ANDed with test_mode"
