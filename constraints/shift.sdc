# ----------------------------------------------------------------------------
# shift.sdc : scan shift mode of otdoa_rx
# ----------------------------------------------------------------------------

# ============================================================================
# Mode settings
# ============================================================================
# Every clock shifts at 25 MHz. The uncertainty is the specification's limit
# for shift, above 3% of the period.
set test_value 1

# clock              period (ns)            setup uncertainty
set period(clk_core) 40.0; set uncertainty(clk_core) 1.2
set period(hclk)     40.0; set uncertainty(hclk)     1.2
set period(clk_dm)   40.0; set uncertainty(clk_dm)   1.2

set crossing_bound $period(clk_core)

source constraints/otdoa_rx.sdc

# ============================================================================
# Port budgets
# ============================================================================
# In shift every port is timed against the clock of its interface, at 40%
# of the shift period in and out. Chains 0 to 5 shift on clk_core, chain 6
# on hclk and chain 7 on clk_dm.
set shift_budget [expr {0.4 * $period(clk_core)}]

# interface            clock      inputs                                   outputs
set interfaces {
    demodulator        clk_dm     {dm_valid dm_i[*] dm_q[*] dm_tag[*]}     {dm_ready}
    ahb                hclk       {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite
                                   ahb_hsize[*] ahb_hwdata[*] ahb_hready}  {ahb_hreadyout ahb_hresp
                                                                            ahb_hrdata[*] irq}
    core_chains        clk_core   {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
                                  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
    hclk_chain         hclk       {scan_in[6]}                             {scan_out[6]}
    dm_chain           clk_dm     {scan_in[7]}                             {scan_out[7]}
}

foreach {interface clock inputs outputs} $interfaces {
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -max $shift_budget [get_ports $inputs]
    set_input_delay  {*}$outside -min 0.0           [get_ports $inputs]
    set_output_delay {*}$outside -max $shift_budget [get_ports $outputs]
    set_output_delay {*}$outside -min 0.0           [get_ports $outputs]
}
