// ----------------------------------------------------------------------------
// clip_eco.sv : the clip change order as logic added to the routed base
// ----------------------------------------------------------------------------
// The functional ECO of flow/clip_eco.tcl. Each input is a net of the base
// database (a register output, a named net or the old driver of a net that
// the ECO takes over); each output drives pins of the base or a net whose
// old driver now feeds an input. The 15 new registers are kit scan flops
// named as in the patched synthesis, so that the equivalence check pairs
// them; the ECO stage connects their clock to a leaf of the existing tree,
// their scan pins into an existing chain and their reset to the unit's reset
// net. Everything else here is mapped to kit cells by eco/clip_eco_synth.tcl.
//
// Each function follows the patched RTL of eco/clip.patch (capture writer,
// combiner and register file), written here on the base's registers.
module clip_eco (
    // ------------------------------------------------------------------------
    // Capture writer (clk_core behind the writer's clock gate)
    // ------------------------------------------------------------------------
    input  logic        writer_clk,          // a leaf under u_writer.gated_clk
    input  logic        writer_rst_n,        // the writer's reset net
    input  logic [15:0] element_i,           // u_writer.element_i, Q
    input  logic [15:0] element_q,           // u_writer.element_q, Q
    input  logic        store,               // u_writer.store
    input  logic        wake_base,           // old driver of u_writer.u_gate.enable
    input  logic        host_alive_seen,     // u_core_host_link.u_alive_sync.stage2, Q
    input  logic        host_ack_seen,       // u_core_host_link.u_ack_sync.stage2, Q
    output logic [31:0] write_word_d,        // D of u_writer.write_word[31:0]
    output logic        wake,                // u_writer.u_gate.enable

    // ------------------------------------------------------------------------
    // Combiner (clk_core behind the result register's clock gate)
    // ------------------------------------------------------------------------
    input  logic        result_clk,          // a leaf of u_combiner.result_word
    input  logic [47:0] result_word,         // u_combiner.result_word, Q
    input  logic        operand_correlate,   // u_combiner.operand_correlate, Q
    input  logic        operand_i_sign,      // u_combiner.operand_i[15], Q
    input  logic        operand_q_sign,      // u_combiner.operand_q[15], Q
    input  logic        next_i_top,          // D of u_combiner.result_word[47]
    input  logic        next_q_top,          // D of u_combiner.result_word[23]
    input  logic [2:0]  select_bank,         // u_combiner.select_bank, Q
    input  logic [2:0]  bank_i_top,          // u_combiner.bank_rd_data[0..2][47], Q
    input  logic [2:0]  bank_q_top,          // u_combiner.bank_rd_data[0..2][23], Q
    input  logic        forward_result,      // u_combiner.forward_result, Q
    input  logic        forward_last_write,  // u_combiner.forward_last_write, Q
    input  logic        last_write_i_top,    // u_combiner.last_write_word[47], Q
    input  logic        last_write_q_top,    // u_combiner.last_write_word[23], Q
    output logic [47:0] result_sum,          // every load of result_word but the
                                             // correlation operand and scan

    // ------------------------------------------------------------------------
    // Register file (hclk)
    // ------------------------------------------------------------------------
    input  logic        host_clk,            // a leaf of the register file's hclk
    input  logic        host_rst_n,          // the register file's reset net
    input  logic [9:0]  word_address,        // u_regfile.word_address, Q
    input  logic        write_pending,       // u_regfile.write_pending, Q
    input  logic        hwdata_8,            // ahb_hwdata[8] behind its buffer
    input  logic        core_alive_seen,     // u_host_core_link.u_alive_sync.stage2, Q
    input  logic        core_ack_seen,       // u_host_core_link.u_ack_sync.stage2, Q
    input  logic        hrdata_8_base,       // old driver of ahb_hrdata[8]'s buffer
    output logic        hrdata_8             // ahb_hrdata[8] into its buffer
);

    localparam logic [9:0] STATUS_ADDRESS = 10'h002;

    // ========================================================================
    // New registers
    // ========================================================================
    // Scan pins are tied here and stitched by the ECO stage
    logic clip_pending, clip_pending_d;
    logic clip_outstanding, clip_outstanding_d;
    logic clip_toggle, clip_toggle_d;
    logic ack_stage1, ack_stage2, ack_delayed, ack_last;
    logic rx_stage1, rx_stage2, rx_delayed, rx_last;
    logic clip_ack_toggle, clip_ack_toggle_d;
    logic clip_flag, clip_flag_d;
    logic [1:0] result_overflow, result_overflow_d;

    sg13g2_sdfrbpq_1 \u_writer.clip_pending (
        .CLK(writer_clk), .RESET_B(writer_rst_n), .D(clip_pending_d), .SCD(1'b0), .SCE(1'b0), .Q(clip_pending));
    sg13g2_sdfrbpq_1 \u_writer.clip_outstanding (
        .CLK(writer_clk), .RESET_B(writer_rst_n), .D(clip_outstanding_d), .SCD(1'b0), .SCE(1'b0), .Q(clip_outstanding));
    sg13g2_sdfrbpq_1 \u_writer.u_clip_sender.toggle (
        .CLK(writer_clk), .RESET_B(writer_rst_n), .D(clip_toggle_d), .SCD(1'b0), .SCE(1'b0), .Q(clip_toggle));
    sg13g2_sdfrbpq_1 \u_writer.u_clip_ack_receiver.u_sync.stage1 (
        .CLK(writer_clk), .RESET_B(writer_rst_n), .D(clip_ack_toggle), .SCD(1'b0), .SCE(1'b0), .Q(ack_stage1));
    sg13g2_sdfrbpq_1 \u_writer.u_clip_ack_receiver.u_sync.stage2 (
        .CLK(writer_clk), .RESET_B(writer_rst_n), .D(ack_stage1), .SCD(1'b0), .SCE(1'b0), .Q(ack_stage2));
    sg13g2_sdfrbpq_1 \u_writer.u_clip_ack_receiver.delayed (
        .CLK(writer_clk), .RESET_B(writer_rst_n), .D(ack_stage2), .SCD(1'b0), .SCE(1'b0), .Q(ack_delayed));
    sg13g2_sdfrbpq_1 \u_writer.u_clip_ack_receiver.last (
        .CLK(writer_clk), .RESET_B(writer_rst_n), .D(ack_delayed), .SCD(1'b0), .SCE(1'b0), .Q(ack_last));

    sg13g2_sdfrbpq_1 \u_combiner.result_overflow[0] (
        .CLK(result_clk), .RESET_B(1'b1), .D(result_overflow_d[0]), .SCD(1'b0), .SCE(1'b0), .Q(result_overflow[0]));
    sg13g2_sdfrbpq_1 \u_combiner.result_overflow[1] (
        .CLK(result_clk), .RESET_B(1'b1), .D(result_overflow_d[1]), .SCD(1'b0), .SCE(1'b0), .Q(result_overflow[1]));

    sg13g2_sdfrbpq_1 \u_regfile.u_clip_receiver.u_sync.stage1 (
        .CLK(host_clk), .RESET_B(host_rst_n), .D(clip_toggle), .SCD(1'b0), .SCE(1'b0), .Q(rx_stage1));
    sg13g2_sdfrbpq_1 \u_regfile.u_clip_receiver.u_sync.stage2 (
        .CLK(host_clk), .RESET_B(host_rst_n), .D(rx_stage1), .SCD(1'b0), .SCE(1'b0), .Q(rx_stage2));
    sg13g2_sdfrbpq_1 \u_regfile.u_clip_receiver.delayed (
        .CLK(host_clk), .RESET_B(host_rst_n), .D(rx_stage2), .SCD(1'b0), .SCE(1'b0), .Q(rx_delayed));
    sg13g2_sdfrbpq_1 \u_regfile.u_clip_receiver.last (
        .CLK(host_clk), .RESET_B(host_rst_n), .D(rx_delayed), .SCD(1'b0), .SCE(1'b0), .Q(rx_last));
    sg13g2_sdfrbpq_1 \u_regfile.u_clip_ack_sender.toggle (
        .CLK(host_clk), .RESET_B(host_rst_n), .D(clip_ack_toggle_d), .SCD(1'b0), .SCE(1'b0), .Q(clip_ack_toggle));
    sg13g2_sdfrbpq_1 \u_regfile.clip_flag (
        .CLK(host_clk), .RESET_B(host_rst_n), .D(clip_flag_d), .SCD(1'b0), .SCE(1'b0), .Q(clip_flag));

    // ========================================================================
    // Capture writer
    // ========================================================================
    logic host_up;
    logic full_scale;
    logic clip_send;
    logic clip_ack;

    assign host_up = host_alive_seen & host_ack_seen;

    // I or Q at -32768 or 32767
    assign full_scale = (element_i == 16'h8000) | (element_i == 16'h7fff)
                      | (element_q == 16'h8000) | (element_q == 16'h7fff);

    // Taken by write_word only when the store enable opens its clock gate
    assign write_word_d = full_scale ? 32'd0 : {element_i, element_q};

    // The crossing keeps the writer's clock running while it has work
    assign wake = wake_base | clip_pending | clip_outstanding | ~host_up;

    assign clip_send = clip_pending & ~clip_outstanding;
    assign clip_ack  = host_up & (ack_delayed ^ ack_last);

    always_comb begin
        if (!host_up) begin
            clip_pending_d     = 1'b0;
            clip_outstanding_d = 1'b0;
            clip_toggle_d      = 1'b0;
        end else begin
            clip_pending_d     = (store & full_scale) | (clip_pending & ~clip_send);
            clip_outstanding_d = clip_send | (clip_outstanding & ~clip_ack);
            clip_toggle_d      = clip_toggle ^ clip_send;
        end
    end

    // ========================================================================
    // Combiner
    // ========================================================================
    // The sign of the stored word that the operand stage added, formed as
    // the stage's own one-hot AND-OR over the result forward, which now
    // carries the limited sum
    logic stored_i_top;
    logic stored_q_top;

    assign stored_i_top = |(select_bank & bank_i_top) | (forward_result & result_sum[47])
                        | (forward_last_write & last_write_i_top);
    assign stored_q_top = |(select_bank & bank_q_top) | (forward_result & result_sum[23])
                        | (forward_last_write & last_write_q_top);

    // An add overflows when both operands have one sign and the sum the
    // other. The next result register's top bit is the sum's unless the
    // operand correlates, and then no overflow is registered.
    // The sum's top bit is the adder's last output, so it selects between
    // the flag for a top bit of 1 (both operands positive) and of 0 (both
    // negative) in one kit mux, which ABC cannot restructure: run r16's
    // mapping put an XOR and an AND behind it, and the flags missed setup
    // at sign-off by 0.19 and 0.06 ns.
    logic [1:0] overflow_if_top, overflow_if_not_top;
    assign overflow_if_top[1]     = ~operand_correlate & ~stored_i_top & ~operand_i_sign;
    assign overflow_if_not_top[1] = ~operand_correlate &  stored_i_top &  operand_i_sign;
    assign overflow_if_top[0]     = ~operand_correlate & ~stored_q_top & ~operand_q_sign;
    assign overflow_if_not_top[0] = ~operand_correlate &  stored_q_top &  operand_q_sign;
    sg13g2_mux2_1 \u_combiner.overflow_select[1] (
        .A0(overflow_if_not_top[1]), .A1(overflow_if_top[1]), .S(next_i_top), .X(result_overflow_d[1]));
    sg13g2_mux2_1 \u_combiner.overflow_select[0] (
        .A0(overflow_if_not_top[0]), .A1(overflow_if_top[0]), .S(next_q_top), .X(result_overflow_d[0]));

    // An overflowed sum has the wrong sign, and its limit has the right one
    assign result_sum[47:24] = result_overflow[1] ? {~result_word[47], {23{result_word[47]}}} : result_word[47:24];
    assign result_sum[23:0]  = result_overflow[0] ? {~result_word[23], {23{result_word[23]}}} : result_word[23:0];

    // ========================================================================
    // Register file
    // ========================================================================
    logic core_up;
    logic clip_event;
    logic status_selected;

    assign core_up         = core_alive_seen & core_ack_seen;
    assign clip_event      = core_up & (rx_delayed ^ rx_last);
    assign status_selected = word_address == STATUS_ADDRESS;

    assign clip_ack_toggle_d = core_up & (clip_ack_toggle ^ clip_event);
    assign clip_flag_d       = clip_event | (clip_flag & ~(write_pending & status_selected & hwdata_8));
    assign hrdata_8          = hrdata_8_base | (status_selected & clip_flag);

endmodule
