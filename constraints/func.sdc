# ----------------------------------------------------------------------------
# func.sdc : functional mode of otdoa_rx
# ----------------------------------------------------------------------------

# ============================================================================
# Mode settings
# ============================================================================
set test_value 0

# clock              period (ns)              setup uncertainty (3%)
set period(clk_core) 8.51;   set uncertainty(clk_core) 0.256
set period(hclk)     16.667; set uncertainty(hclk)     0.500
set period(clk_dm)   32.552; set uncertainty(clk_dm)   0.977

set crossing_bound $period(clk_core)

source constraints/otdoa_rx.sdc

# ============================================================================
# Demodulator port
# ============================================================================
set dm_inputs  [get_ports {dm_valid dm_i[*] dm_q[*] dm_tag[*]}]
set dm_outputs [get_ports dm_ready]

set dm_clock [at_mean_arrival clk_dm]
set_input_delay  {*}$dm_clock -max 13.0 $dm_inputs
set_input_delay  {*}$dm_clock -min 0.0  $dm_inputs
set_output_delay {*}$dm_clock -max 13.0 $dm_outputs
set_output_delay {*}$dm_clock -min 0.0  $dm_outputs

# ============================================================================
# AHB-Lite slave and interrupt
# ============================================================================
# ahb_hresetn is released in step with hclk by the fabric, so it is an
# ordinary AHB input, timed by recovery and removal.
set ahb_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite
                            ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set irq_output  [get_ports irq]

set ahb_clock [at_mean_arrival hclk]
set_input_delay  {*}$ahb_clock -max 8.3 $ahb_inputs
set_input_delay  {*}$ahb_clock -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 9.2 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs
set_output_delay {*}$ahb_clock -max 9.2 $irq_output
set_output_delay {*}$ahb_clock -min 0.0 $irq_output

# ============================================================================
# Scan ports
# ============================================================================
# scan_in reaches only the scan inputs of the chain flops, which scan_en
# holds off in this mode; each gets the input delay of its chain's clock so
# that no input is left without one. scan_out is held at 0 by test_mode.
# chain inputs                                                   clock
set scan_chains {
    {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}  clk_core
    {scan_in[6]}                                                       hclk
    {scan_in[7]}                                                       clk_dm
}

foreach {inputs clock} $scan_chains {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max [expr {0.4 * $period($clock)}] [get_ports $inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
}
