// ----------------------------------------------------------------------------
// equalizer_hop_proof.sv : changed hop_equalizer against the RTL
// ----------------------------------------------------------------------------
// hop_equalizer is the RTL and hop_equalizer_mut the copy with one change,
// which scripts/mutant_proof.py writes. Both take the same inputs, every one
// of them free, except that a start reaches both only while the RTL copy is
// in IDLE. equalizer_start_proof shows that otdoa_rx never starts the
// equalizer in another state, so that gate changes nothing in the top. The
// script exposes each copy's state register as an extra port.
//
// Every output is compared in every step after a reset at the start, valid
// or not. Registers without a reset start at zero in both copies.
//
// The stitch predictor is cut out of both copies (scripts/mutant_proof.py):
// its outputs are free inputs here, the same for both copies, and its inputs
// are compared with each copy's state in every step. The predictor is one
// deterministic module with a reset, so equal inputs give equal outputs, and
// free outputs cover every sequence it can give.
module equalizer_hop_proof (
    input logic        clk,
    input logic        rst_n,
    input logic        test_enable,
    input logic        abort,
    input logic        start_request,
    input logic [3:0]  occasion,
    input logic [11:0] cell_id,
    input logic        crs,
    input logic [3:0]  subframe,
    input logic [3:0]  num_hops,
    input logic [7:0]  seq_offset,
    input logic        rd_valid,
    input logic [63:0] rd_data,
    input logic        pilot_ready,
    input logic [39:0] corr_i,
    input logic [39:0] corr_q,
    input logic        combiner_idle,
    input logic        stitch_busy,
    input logic        stitch_solved,
    input logic [39:0] stitch_i,
    input logic [39:0] stitch_q
);

    typedef struct packed {
        logic [3:0]  state;
        logic        estimate_start;
        logic [2:0]  hop;
        logic        s1_valid;
        logic        mode_send;
        logic        product_step;
        logic        s1_late;
        logic [3:0]  s1_symbol;
        logic [3:0]  s1_m;
        logic [17:0] s1_i;
        logic [17:0] s1_q;
        logic        stitch_solve;
    } stitch_inputs_t;

    stitch_inputs_t reference_stitch;
    stitch_inputs_t changed_stitch;

    typedef struct packed {
        logic        done;
        logic        rd_en;
        logic [2:0]  rd_bank;
        logic [8:0]  rd_addr;
        logic        pilot_valid;
        logic        pilot_correlate;
        logic [9:0]  pilot_index;
        logic [15:0] pilot_i;
        logic [15:0] pilot_q;
        logic        corr_clear;
    } outputs_t;

    logic [3:0] state;
    logic       start;
    outputs_t   reference;
    outputs_t   changed;

    // IDLE is state code 0
    assign state = reference_stitch.state;
    assign start = start_request && (state == 4'd0);

    hop_equalizer u_reference (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .abort           (abort),
        .start           (start),
        .occasion        (occasion),
        .done            (reference.done),
        .cell_id         (cell_id),
        .crs             (crs),
        .subframe        (subframe),
        .num_hops        (num_hops),
        .seq_offset      (seq_offset),
        .rd_en           (reference.rd_en),
        .rd_bank         (reference.rd_bank),
        .rd_addr         (reference.rd_addr),
        .rd_valid        (rd_valid),
        .rd_data         (rd_data),
        .pilot_valid     (reference.pilot_valid),
        .pilot_ready     (pilot_ready),
        .pilot_correlate (reference.pilot_correlate),
        .pilot_index     (reference.pilot_index),
        .pilot_i         (reference.pilot_i),
        .pilot_q         (reference.pilot_q),
        .corr_clear      (reference.corr_clear),
        .corr_i          (corr_i),
        .corr_q          (corr_q),
        .combiner_idle   (combiner_idle),
        .stitch_busy     (stitch_busy),
        .stitch_solved   (stitch_solved),
        .stitch_i        (stitch_i),
        .stitch_q        (stitch_q),
        .state           (reference_stitch.state),
        .estimate_start  (reference_stitch.estimate_start),
        .hop             (reference_stitch.hop),
        .s1_valid        (reference_stitch.s1_valid),
        .mode_send       (reference_stitch.mode_send),
        .product_step    (reference_stitch.product_step),
        .s1_late         (reference_stitch.s1_late),
        .s1_symbol       (reference_stitch.s1_symbol),
        .s1_m            (reference_stitch.s1_m),
        .s1_i            (reference_stitch.s1_i),
        .s1_q            (reference_stitch.s1_q),
        .stitch_solve    (reference_stitch.stitch_solve)
    );

    hop_equalizer_mut u_changed (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .abort           (abort),
        .start           (start),
        .occasion        (occasion),
        .done            (changed.done),
        .cell_id         (cell_id),
        .crs             (crs),
        .subframe        (subframe),
        .num_hops        (num_hops),
        .seq_offset      (seq_offset),
        .rd_en           (changed.rd_en),
        .rd_bank         (changed.rd_bank),
        .rd_addr         (changed.rd_addr),
        .rd_valid        (rd_valid),
        .rd_data         (rd_data),
        .pilot_valid     (changed.pilot_valid),
        .pilot_ready     (pilot_ready),
        .pilot_correlate (changed.pilot_correlate),
        .pilot_index     (changed.pilot_index),
        .pilot_i         (changed.pilot_i),
        .pilot_q         (changed.pilot_q),
        .corr_clear      (changed.corr_clear),
        .corr_i          (corr_i),
        .corr_q          (corr_q),
        .combiner_idle   (combiner_idle),
        .stitch_busy     (stitch_busy),
        .stitch_solved   (stitch_solved),
        .stitch_i        (stitch_i),
        .stitch_q        (stitch_q),
        .state           (changed_stitch.state),
        .estimate_start  (changed_stitch.estimate_start),
        .hop             (changed_stitch.hop),
        .s1_valid        (changed_stitch.s1_valid),
        .mode_send       (changed_stitch.mode_send),
        .product_step    (changed_stitch.product_step),
        .s1_late         (changed_stitch.s1_late),
        .s1_symbol       (changed_stitch.s1_symbol),
        .s1_m            (changed_stitch.s1_m),
        .s1_i            (changed_stitch.s1_i),
        .s1_q            (changed_stitch.s1_q),
        .stitch_solve    (changed_stitch.stitch_solve)
    );

    always @(*) begin
        if ($initstate) begin
            assume (!rst_n);
        end else begin
            assert (reference == changed);
            assert (reference_stitch == changed_stitch);
        end
    end

endmodule
