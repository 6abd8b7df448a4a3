// ----------------------------------------------------------------------------
// scan_flush.sv : scan shift through every chain of the netlist
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

// ============================================================================
// Clock gate
// ============================================================================
// read_liberty gives no model of the integrated clock gate, so the latch is
// written here: open while CLK is low, GCLK is CLK and the latched enable.
module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable;

    always_latch begin
        if (!CLK) enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule

// ============================================================================
// Testbench
// ============================================================================
module scan_flush_tb;

    localparam int    CHAINS = 8;
    localparam real   PERIOD = 40.0;
    localparam int    GUARD  = 8;

    // Chains 0 to 5 shift on clk_core, 6 on hclk and 7 on clk_dm
    logic clk_core = 1'b0;
    logic hclk     = 1'b0;
    logic clk_dm   = 1'b0;

    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    logic        dm_ready;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic        irq;

    int lengths [CHAINS];
    int failures = 0;

    // ========================================================================
    // Design in shift mode
    // ========================================================================
    // Resets stay released, since test_mode hands them to the pins
    otdoa_rx dut (
        .clk_core      (clk_core),
        .rst_core_n    (1'b1),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .clk_dm        (clk_dm),
        .rst_dm_n      (1'b1),
        .dm_valid      (1'b0),
        .dm_ready      (dm_ready),
        .dm_i          (16'h0000),
        .dm_q          (16'h0000),
        .dm_tag        (8'h00),
        .hclk          (hclk),
        .ahb_hresetn   (1'b1),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'h000),
        .ahb_htrans    (2'b00),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'b000),
        .ahb_hwdata    (32'h0000_0000),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .irq           (irq)
    );

    // ========================================================================
    // Clocks
    // ========================================================================
    // All three run at the shift rate, each with its own phase
    initial begin
        #(PERIOD / 2);
        forever #(PERIOD / 2) clk_core = ~clk_core;
    end

    initial begin
        #(PERIOD / 2 + 7.0);
        forever #(PERIOD / 2) hclk = ~hclk;
    end

    initial begin
        #(PERIOD / 2 + 13.0);
        forever #(PERIOD / 2) clk_dm = ~clk_dm;
    end

    task automatic falling_edge(input int chain);
        if (chain < 6) @(negedge clk_core);
        else if (chain == 6) @(negedge hclk);
        else @(negedge clk_dm);
    endtask

    // ========================================================================
    // Shift one chain
    // ========================================================================
    // Zeros fill the chain first. A single one then marks the pattern, whose
    // first arrival gives the measured length, and every later bit must
    // leave scan_out exactly one chain length after it entered.
    task automatic shift(input int chain);
        int length;
        int cycles;
        int measured;
        int errors;
        int first_error;
        bit sent [];
        bit expected;

        length = lengths[chain];
        cycles = 2 * length + GUARD;
        sent = new[cycles];
        measured = -1;
        errors = 0;
        first_error = -1;

        scan_in[chain] = 1'b0;
        repeat (length + GUARD) falling_edge(chain);

        for (int cycle = 0; cycle < cycles; cycle++) begin
            expected = cycle < length ? 1'b0 : sent[cycle - length];
            if (measured < 0 && scan_out[chain] === 1'b1) measured = cycle;
            if (scan_out[chain] !== expected) begin
                if (first_error < 0) first_error = cycle;
                errors++;
            end
            sent[cycle] = cycle == 0 ? 1'b1 : 1'($urandom);
            scan_in[chain] = sent[cycle];
            falling_edge(chain);
        end

        if (errors == 0 && measured == length) begin
            $display("chain %0d  length %5d  measured %5d  pass", chain, length, measured);
        end else begin
            $display("chain %0d  length %5d  measured %5d  FAIL, %0d of %0d bits wrong, first at cycle %0d",
                     chain, length, measured, errors, cycles, first_error);
            failures++;
        end
    endtask

    // ========================================================================
    // Run
    // ========================================================================
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
                $fatal(1, "no +length%0d", chain);
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            fork
                automatic int index = chain;
                shift(index);
            join_none
        end
        wait fork;

        if (failures == 0) begin
            $display("SCAN FLUSH PASS");
            $finish;
        end else begin
            $fatal(1, "SCAN FLUSH FAIL, %0d chains", failures);
        end
    end

    // Watchdog
    initial begin
        #(PERIOD * 20000);
        $fatal(1, "SCAN FLUSH FAIL, watchdog");
    end

endmodule
