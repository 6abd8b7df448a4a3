// ----------------------------------------------------------------------------
// equalizer_start_proof.sv : equalizer start only while idle
// ----------------------------------------------------------------------------
// measurement_control and hop_equalizer as otdoa_rx connects them: eq_start,
// the abort pulse and eq_done between them, one clock and one core reset.
// Every other input of both is free, so the rest of the top may do anything.
// scripts/mutant_proof.py exposes the equalizer's state register as the
// extra output port state. With PARENT at 0 the start is a free input.
module equalizer_start_proof #(
    parameter PARENT = 1
) (
    input logic        clk,
    input logic        rst_n,
    input logic        control_test_enable,
    input logic        equalizer_test_enable,
    input logic        start_request,

    // Control inputs
    input logic        host_up,
    input logic        dm_up,
    input logic        start_toggle,
    input logic        abort_toggle,
    input logic        preq_toggle,
    input logic [7:0]  preq_addr,
    input logic [11:0] cfg_cell_id,
    input logic        cfg_crs,
    input logic [3:0]  cfg_subframe,
    input logic [3:0]  cfg_num_hops,
    input logic [3:0]  cfg_num_occasions,
    input logic [7:0]  cfg_seq_offset,
    input logic [7:0]  cfg_threshold,
    input logic [5:0]  cfg_power_shift,
    input logic        clear_done,
    input logic        capture_done,
    input logic        sweep_done,
    input logic [17:0] sweep_cycles,
    input logic        detect_done,
    input logic        det_detected,
    input logic [7:0]  det_path_bin,
    input logic [7:0]  det_fraction,
    input logic [31:0] det_peak,
    input logic [31:0] det_noise,
    input logic        host_rd_ack,
    input logic [31:0] host_rd_data,

    // Equalizer inputs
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
    input logic        combiner_idle
);

    logic       abort;
    logic       control_start;
    logic       start;
    logic       done;
    logic [3:0] state;

    measurement_control u_control (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (control_test_enable),
        .host_up           (host_up),
        .dm_up             (dm_up),
        .start_toggle      (start_toggle),
        .abort_toggle      (abort_toggle),
        .done_toggle       (),
        .preq_toggle       (preq_toggle),
        .preq_addr         (preq_addr),
        .pack_toggle       (),
        .pack_data         (),
        .cfg_cell_id       (cfg_cell_id),
        .cfg_crs           (cfg_crs),
        .cfg_subframe      (cfg_subframe),
        .cfg_num_hops      (cfg_num_hops),
        .cfg_num_occasions (cfg_num_occasions),
        .cfg_seq_offset    (cfg_seq_offset),
        .cfg_threshold     (cfg_threshold),
        .cfg_power_shift   (cfg_power_shift),
        .res_aborted       (),
        .res_detected      (),
        .res_path_bin      (),
        .res_fraction      (),
        .res_peak          (),
        .res_noise         (),
        .res_sweep_cycles  (),
        .abort             (abort),
        .run_cell_id       (),
        .run_crs           (),
        .run_subframe      (),
        .run_num_hops      (),
        .run_num_occasions (),
        .run_seq_offset    (),
        .run_threshold     (),
        .run_power_shift   (),
        .clear_start       (),
        .clear_done        (clear_done),
        .capture_arm       (),
        .capture_done      (capture_done),
        .eq_start          (control_start),
        .eq_occasion       (),
        .eq_done           (done),
        .sweep_start       (),
        .sweep_done        (sweep_done),
        .sweep_cycles      (sweep_cycles),
        .detect_start      (),
        .detect_done       (detect_done),
        .det_detected      (det_detected),
        .det_path_bin      (det_path_bin),
        .det_fraction      (det_fraction),
        .det_peak          (det_peak),
        .det_noise         (det_noise),
        .host_rd_req       (),
        .host_rd_addr      (),
        .host_rd_ack       (host_rd_ack),
        .host_rd_data      (host_rd_data)
    );

    assign start = (PARENT != 0) ? control_start : start_request;

    hop_equalizer u_equalizer (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (equalizer_test_enable),
        .abort           (abort),
        .start           (start),
        .occasion        (occasion),
        .done            (done),
        .cell_id         (cell_id),
        .crs             (crs),
        .subframe        (subframe),
        .num_hops        (num_hops),
        .seq_offset      (seq_offset),
        .rd_en           (),
        .rd_bank         (),
        .rd_addr         (),
        .rd_valid        (rd_valid),
        .rd_data         (rd_data),
        .pilot_valid     (),
        .pilot_ready     (pilot_ready),
        .pilot_correlate (),
        .pilot_index     (),
        .pilot_i         (),
        .pilot_q         (),
        .corr_clear      (),
        .corr_i          (corr_i),
        .corr_q          (corr_q),
        .combiner_idle   (combiner_idle),
        .state           (state)
    );

    // IDLE is state code 0
    always @(*) begin
        if ($initstate) begin
            assume (!rst_n);
        end else begin
            assert (!start || (state == 4'd0));
        end
    end

endmodule
