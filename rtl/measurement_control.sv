// ----------------------------------------------------------------------------
// measurement_control.sv : measurement phases and core side of host link
// ----------------------------------------------------------------------------
module measurement_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        host_up,
    input  logic        dm_up,

    input  logic        start_toggle,
    input  logic        abort_toggle,
    output logic        done_toggle,
    input  logic        preq_toggle,
    input  logic [7:0]  preq_addr,
    output logic        pack_toggle,
    output logic [31:0] pack_data,

    input  logic [11:0] cfg_cell_id,
    input  logic        cfg_crs,
    input  logic [3:0]  cfg_subframe,
    input  logic [3:0]  cfg_num_hops,
    input  logic [3:0]  cfg_num_occasions,
    input  logic [7:0]  cfg_seq_offset,
    input  logic [7:0]  cfg_threshold,
    input  logic [5:0]  cfg_power_shift,

    output logic        res_aborted,
    output logic        res_detected,
    output logic [7:0]  res_path_bin,
    output logic [7:0]  res_fraction,
    output logic [31:0] res_peak,
    output logic [31:0] res_noise,
    output logic [17:0] res_sweep_cycles,

    /* verilator lint_off SYMRSVDWORD */
    output logic        abort,
    /* verilator lint_on SYMRSVDWORD */
    output logic [11:0] run_cell_id,
    output logic        run_crs,
    output logic [3:0]  run_subframe,
    output logic [3:0]  run_num_hops,
    output logic [3:0]  run_num_occasions,
    output logic [7:0]  run_seq_offset,
    output logic [7:0]  run_threshold,
    output logic [5:0]  run_power_shift,

    output logic        clear_start,
    input  logic        clear_done,
    output logic        capture_arm,
    input  logic        capture_done,
    output logic        eq_start,
    output logic [3:0]  eq_occasion,
    input  logic        eq_done,
    output logic        sweep_start,
    input  logic        sweep_done,
    input  logic [17:0] sweep_cycles,
    output logic        detect_start,
    input  logic        detect_done,
    input  logic        det_detected,
    input  logic [7:0]  det_path_bin,
    input  logic [7:0]  det_fraction,
    input  logic [31:0] det_peak,
    input  logic [31:0] det_noise,

    output logic        host_rd_req,
    output logic [7:0]  host_rd_addr,
    input  logic        host_rd_ack,
    input  logic [31:0] host_rd_data
);

    // ========================================================================
    // Host link toggles
    // ========================================================================
    // The toggles stay on the free clock, because their events wake the unit
    logic start_event;
    logic abort_event;
    logic preq_event;
    logic report;

    toggle_receiver u_start_receiver (
        .clk         (clk),
        .rst_n       (rst_n),
        .link_up     (host_up),
        .toggle_in   (start_toggle),
        .event_pulse (start_event)
    );

    toggle_receiver u_abort_receiver (
        .clk         (clk),
        .rst_n       (rst_n),
        .link_up     (host_up),
        .toggle_in   (abort_toggle),
        .event_pulse (abort_event)
    );

    toggle_receiver u_preq_receiver (
        .clk         (clk),
        .rst_n       (rst_n),
        .link_up     (host_up),
        .toggle_in   (preq_toggle),
        .event_pulse (preq_event)
    );

    toggle_sender u_done_sender (
        .clk     (clk),
        .rst_n   (rst_n),
        .link_up (host_up),
        .send    (report),
        .toggle  (done_toggle)
    );

    toggle_sender u_pack_sender (
        .clk     (clk),
        .rst_n   (rst_n),
        .link_up (host_up),
        .send    (host_rd_ack),
        .toggle  (pack_toggle)
    );

    // ========================================================================
    // Phase sequence
    // ========================================================================
    typedef enum logic [2:0] {
        IDLE,
        CLEAR,
        CAPTURE,
        EQUALIZE,
        SWEEP,
        DETECT,
        ABORT
    } phase_t;

    phase_t     phase;
    phase_t     phase_next;
    logic [3:0] occasion;
    logic       last_occasion;
    logic       stop_request;

    assign last_occasion = (occasion == run_num_occasions - 4'd1);

    // A demodulator reset is taken as a level, so a start while that link is
    // down ends at once with an abort report instead of waiting for capture.
    // With the host link down the report is dropped by the done sender.
    assign stop_request = abort_event | !dm_up | !host_up;

    always_comb begin
        phase_next = phase;
        case (phase)
            IDLE: begin
                if (start_event) begin
                    phase_next = CLEAR;
                end
            end
            CLEAR: begin
                if (clear_done) begin
                    phase_next = CAPTURE;
                end
            end
            CAPTURE: begin
                if (capture_done) begin
                    phase_next = EQUALIZE;
                end
            end
            EQUALIZE: begin
                if (eq_done && last_occasion) begin
                    phase_next = SWEEP;
                end else if (eq_done) begin
                    phase_next = CAPTURE;
                end
            end
            SWEEP: begin
                if (sweep_done) begin
                    phase_next = DETECT;
                end
            end
            DETECT: begin
                if (detect_done) begin
                    phase_next = IDLE;
                end
            end
            default: begin
                phase_next = IDLE;
            end
        endcase

        // A result that is complete in this cycle is reported as such
        if ((phase_next != IDLE) && stop_request) begin
            phase_next = ABORT;
        end
    end

    // Every way back to idle reports, either the result or the abort
    assign report = (phase != IDLE) && (phase_next == IDLE);

    // ========================================================================
    // Clock gate
    // ========================================================================
    logic clock_enable;
    logic gated_clk;

    assign clock_enable = (phase != IDLE) | start_event | preq_event | host_rd_req | host_rd_ack;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // ========================================================================
    // Phase registers and unit pulses
    // ========================================================================
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase        <= IDLE;
            occasion     <= '0;
            clear_start  <= 1'b0;
            capture_arm  <= 1'b0;
            eq_start     <= 1'b0;
            sweep_start  <= 1'b0;
            detect_start <= 1'b0;
            abort        <= 1'b0;
        end else begin
            phase        <= phase_next;
            clear_start  <= (phase_next == CLEAR) && (phase != CLEAR);
            capture_arm  <= (phase_next == CAPTURE) && (phase != CAPTURE);
            eq_start     <= (phase_next == EQUALIZE) && (phase != EQUALIZE);
            sweep_start  <= (phase_next == SWEEP) && (phase != SWEEP);
            detect_start <= (phase_next == DETECT) && (phase != DETECT);
            abort        <= (phase_next == ABORT);

            if (phase == IDLE) begin
                occasion <= '0;
            end else if ((phase == EQUALIZE) && (phase_next == CAPTURE)) begin
                occasion <= occasion + 4'd1;
            end
        end
    end

    assign eq_occasion = occasion;

    // ========================================================================
    // Configuration capture
    // ========================================================================
    logic [3:0] hops_limited;
    logic [3:0] occasions_limited;

    always_comb begin
        hops_limited = cfg_num_hops;
        if (cfg_num_hops == 4'd0) begin
            hops_limited = 4'd1;
        end else if (cfg_num_hops > 4'd8) begin
            hops_limited = 4'd8;
        end

        occasions_limited = cfg_num_occasions;
        if (cfg_num_occasions == 4'd0) begin
            occasions_limited = 4'd1;
        end
    end

    // The register file holds cfg_* static while busy, and the start event
    // arrives three cycles after its toggle, so cfg_* are settled here
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_cell_id       <= '0;
            run_crs           <= 1'b0;
            run_subframe      <= '0;
            run_num_hops      <= 4'd1;
            run_num_occasions <= 4'd1;
            run_seq_offset    <= '0;
            run_threshold     <= '0;
            run_power_shift   <= '0;
        end else if ((phase == IDLE) && start_event) begin
            run_cell_id       <= cfg_cell_id;
            run_crs           <= cfg_crs;
            run_subframe      <= cfg_subframe;
            run_num_hops      <= hops_limited;
            run_num_occasions <= occasions_limited;
            run_seq_offset    <= cfg_seq_offset;
            run_threshold     <= cfg_threshold;
            run_power_shift   <= cfg_power_shift;
        end
    end

    // ========================================================================
    // Results
    // ========================================================================
    // res_* change only at the report and have no reset. A done toggle sent
    // just before a core reset is still delivered until the host link falls,
    // and the register file must then take the results of that report.
    always_ff @(posedge gated_clk) begin
        if (report) begin
            res_aborted <= (phase == ABORT);
        end
        if ((phase == SWEEP) && sweep_done) begin
            res_sweep_cycles <= sweep_cycles;
        end
        if ((phase == DETECT) && detect_done) begin
            res_detected <= det_detected;
            res_path_bin <= det_path_bin;
            res_fraction <= det_fraction;
            res_peak     <= det_peak;
            res_noise    <= det_noise;
        end
    end

    // ========================================================================
    // Host profile reads
    // ========================================================================
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_rd_req  <= 1'b0;
            host_rd_addr <= '0;
        end else begin
            host_rd_req <= preq_event;
            if (preq_event) begin
                host_rd_addr <= preq_addr;
            end
        end
    end

    // No reset, for the same reason as res_*: the pack toggle may still be
    // delivered after a core reset
    always_ff @(posedge gated_clk) begin
        if (host_rd_ack) begin
            pack_data <= host_rd_data;
        end
    end

endmodule
