// ----------------------------------------------------------------------------
// otdoa_rx.sv : LTE-M OTDOA positioning receiver top level
// ----------------------------------------------------------------------------
module otdoa_rx #(
    parameter int LANES = 2
) (
    // Core clock, reset and test
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    // Demodulator port
    input  logic        clk_dm,
    input  logic        rst_dm_n,
    input  logic        dm_valid,
    output logic        dm_ready,
    input  logic [15:0] dm_i,
    input  logic [15:0] dm_q,
    input  logic [7:0]  dm_tag,

    // AHB-Lite slave and interrupt
    input  logic        hclk,
    input  logic        ahb_hresetn,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,
    output logic        irq
);

    // ========================================================================
    // Resets and domain links
    // ========================================================================
    logic core_rst_n;
    logic dm_rst_n;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_dm_reset (
        .clk       (clk_dm),
        .rst_in_n  (rst_dm_n),
        .test_mode (test_mode),
        .rst_out_n (dm_rst_n)
    );

    // Core reset in clk_dm, for the demodulator port
    logic dm_core_rst_n;

    reset_sync u_dm_core_reset (
        .clk       (clk_dm),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (dm_core_rst_n)
    );

    // core <-> hclk
    logic core_alive_h;
    logic core_sees_host;
    logic core_host_up;
    logic host_alive;
    logic host_sees_core;
    logic host_core_up;

    domain_link u_core_host_link (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .peer_alive   (host_alive),
        .peer_sees_me (host_sees_core),
        .alive        (core_alive_h),
        .sees_peer    (core_sees_host),
        .link_up      (core_host_up)
    );

    domain_link u_host_core_link (
        .clk          (hclk),
        .rst_n        (ahb_hresetn),
        .peer_alive   (core_alive_h),
        .peer_sees_me (core_sees_host),
        .alive        (host_alive),
        .sees_peer    (host_sees_core),
        .link_up      (host_core_up)
    );

    // core <-> clk_dm
    logic core_alive_d;
    logic core_sees_dm;
    logic core_dm_up;
    logic dm_alive;
    logic dm_sees_core;
    logic dm_core_up;

    domain_link u_core_dm_link (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .peer_alive   (dm_alive),
        .peer_sees_me (dm_sees_core),
        .alive        (core_alive_d),
        .sees_peer    (core_sees_dm),
        .link_up      (core_dm_up)
    );

    domain_link u_dm_core_link (
        .clk          (clk_dm),
        .rst_n        (dm_rst_n),
        .peer_alive   (core_alive_d),
        .peer_sees_me (core_sees_dm),
        .alive        (dm_alive),
        .sees_peer    (dm_sees_core),
        .link_up      (dm_core_up)
    );

    // ========================================================================
    // Register file (hclk) and its core-side link
    // ========================================================================
    logic        start_toggle;
    logic        abort_toggle;
    logic        done_toggle;
    logic        preq_toggle;
    logic        pack_toggle;
    logic [7:0]  preq_addr;
    logic [31:0] pack_data;

    logic [11:0] cfg_cell_id;
    logic        cfg_crs;
    logic [3:0]  cfg_subframe;
    logic [3:0]  cfg_num_hops;
    logic [3:0]  cfg_num_occasions;
    logic [7:0]  cfg_seq_offset;
    logic [7:0]  cfg_threshold;
    logic [5:0]  cfg_power_shift;

    logic        res_aborted;
    logic        res_detected;
    logic [7:0]  res_path_bin;
    logic [7:0]  res_fraction;
    logic [31:0] res_peak;
    logic [31:0] res_noise;
    logic [17:0] res_sweep_cycles;

    ahb_regfile #(
        .LANES (LANES)
    ) u_regfile (
        .hclk              (hclk),
        .hresetn           (ahb_hresetn),
        .hsel              (ahb_hsel),
        .haddr             (ahb_haddr),
        .htrans            (ahb_htrans),
        .hwrite            (ahb_hwrite),
        .hsize             (ahb_hsize),
        .hwdata            (ahb_hwdata),
        .hready            (ahb_hready),
        .hreadyout         (ahb_hreadyout),
        .hresp             (ahb_hresp),
        .hrdata            (ahb_hrdata),
        .irq               (irq),
        .core_up           (host_core_up),
        .start_toggle      (start_toggle),
        .abort_toggle      (abort_toggle),
        .done_toggle       (done_toggle),
        .preq_toggle       (preq_toggle),
        .preq_addr         (preq_addr),
        .pack_toggle       (pack_toggle),
        .pack_data         (pack_data),
        .cfg_cell_id       (cfg_cell_id),
        .cfg_crs           (cfg_crs),
        .cfg_subframe      (cfg_subframe),
        .cfg_num_hops      (cfg_num_hops),
        .cfg_num_occasions (cfg_num_occasions),
        .cfg_seq_offset    (cfg_seq_offset),
        .cfg_threshold     (cfg_threshold),
        .cfg_power_shift   (cfg_power_shift),
        .res_aborted       (res_aborted),
        .res_detected      (res_detected),
        .res_path_bin      (res_path_bin),
        .res_fraction      (res_fraction),
        .res_peak          (res_peak),
        .res_noise         (res_noise),
        .res_sweep_cycles  (res_sweep_cycles)
    );

    // ========================================================================
    // Measurement control (core)
    // ========================================================================
    logic        meas_abort;
    logic [11:0] run_cell_id;
    logic        run_crs;
    logic [3:0]  run_subframe;
    logic [3:0]  run_num_hops;
    logic [3:0]  run_num_occasions;
    logic [7:0]  run_seq_offset;
    logic [7:0]  run_threshold;
    logic [5:0]  run_power_shift;

    logic        clear_start;
    logic        clear_done;
    logic        capture_arm;
    logic        capture_done;
    logic        eq_start;
    logic [3:0]  eq_occasion;
    logic        eq_done;
    logic        sweep_start;
    logic        sweep_done;
    logic [17:0] sweep_cycles;
    logic        detect_start;
    logic        detect_done;
    logic        det_detected;
    logic [7:0]  det_path_bin;
    logic [7:0]  det_fraction;
    logic [31:0] det_peak;
    logic [31:0] det_noise;

    logic        host_rd_req;
    logic [7:0]  host_rd_addr;
    logic        host_rd_ack;
    logic [31:0] host_rd_data;

    measurement_control u_control (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .test_enable       (scan_en),
        .host_up           (core_host_up),
        .dm_up             (core_dm_up),
        .start_toggle      (start_toggle),
        .abort_toggle      (abort_toggle),
        .done_toggle       (done_toggle),
        .preq_toggle       (preq_toggle),
        .preq_addr         (preq_addr),
        .pack_toggle       (pack_toggle),
        .pack_data         (pack_data),
        .cfg_cell_id       (cfg_cell_id),
        .cfg_crs           (cfg_crs),
        .cfg_subframe      (cfg_subframe),
        .cfg_num_hops      (cfg_num_hops),
        .cfg_num_occasions (cfg_num_occasions),
        .cfg_seq_offset    (cfg_seq_offset),
        .cfg_threshold     (cfg_threshold),
        .cfg_power_shift   (cfg_power_shift),
        .res_aborted       (res_aborted),
        .res_detected      (res_detected),
        .res_path_bin      (res_path_bin),
        .res_fraction      (res_fraction),
        .res_peak          (res_peak),
        .res_noise         (res_noise),
        .res_sweep_cycles  (res_sweep_cycles),
        .abort             (meas_abort),
        .run_cell_id       (run_cell_id),
        .run_crs           (run_crs),
        .run_subframe      (run_subframe),
        .run_num_hops      (run_num_hops),
        .run_num_occasions (run_num_occasions),
        .run_seq_offset    (run_seq_offset),
        .run_threshold     (run_threshold),
        .run_power_shift   (run_power_shift),
        .clear_start       (clear_start),
        .clear_done        (clear_done),
        .capture_arm       (capture_arm),
        .capture_done      (capture_done),
        .eq_start          (eq_start),
        .eq_occasion       (eq_occasion),
        .eq_done           (eq_done),
        .sweep_start       (sweep_start),
        .sweep_done        (sweep_done),
        .sweep_cycles      (sweep_cycles),
        .detect_start      (detect_start),
        .detect_done       (detect_done),
        .det_detected      (det_detected),
        .det_path_bin      (det_path_bin),
        .det_fraction      (det_fraction),
        .det_peak          (det_peak),
        .det_noise         (det_noise),
        .host_rd_req       (host_rd_req),
        .host_rd_addr      (host_rd_addr),
        .host_rd_ack       (host_rd_ack),
        .host_rd_data      (host_rd_data)
    );

    // ========================================================================
    // Capture: FIFO, writer, banks, bank mux
    // ========================================================================
    logic        fifo_valid;
    logic        fifo_pop;
    logic [39:0] fifo_data;

    dm_fifo u_fifo (
        .clk_dm      (clk_dm),
        .dm_rst_n    (dm_rst_n),
        .dm_core_rst_n(dm_core_rst_n),
        .dm_link_up  (dm_core_up),
        .dm_valid    (dm_valid),
        .dm_ready    (dm_ready),
        .dm_i        (dm_i),
        .dm_q        (dm_q),
        .dm_tag      (dm_tag),
        .clk_core    (clk_core),
        .core_rst_n  (core_rst_n),
        .core_link_up(core_dm_up),
        .rd_valid    (fifo_valid),
        .rd_pop      (fifo_pop),
        .rd_data     (fifo_data)
    );

    logic [7:0]  cap_wr_en;
    logic [8:0]  cap_wr_addr;
    logic [63:0] cap_wr_data;
    logic [63:0] cap_wr_mask [8];

    capture_writer u_writer (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .test_enable  (scan_en),
        .abort        (meas_abort),
        .arm          (capture_arm),
        .num_hops     (run_num_hops),
        .done         (capture_done),
        .fifo_valid   (fifo_valid),
        .fifo_pop     (fifo_pop),
        .fifo_data    (fifo_data),
        .wr_en        (cap_wr_en),
        .wr_addr      (cap_wr_addr),
        .wr_data      (cap_wr_data),
        .wr_mask      (cap_wr_mask)
    );

    logic        eq_rd_en;
    logic [2:0]  eq_rd_bank;
    logic [8:0]  eq_rd_addr;
    logic [63:0] bank_rd_data [8];
    logic        eq_rd_valid;
    logic [63:0] eq_rd_data;

    for (genvar bank = 0; bank < 8; bank++) begin : gen_capture_bank
        capture_bank u_bank (
            .clk         (clk_core),
            .test_enable (scan_en),
            .wr_en       (cap_wr_en[bank]),
            .wr_addr     (cap_wr_addr),
            .wr_data     (cap_wr_data),
            .wr_mask     (cap_wr_mask[bank]),
            .rd_en       (eq_rd_en && (eq_rd_bank == bank)),
            .rd_addr     (eq_rd_addr),
            .rd_data     (bank_rd_data[bank])
        );
    end

    bank_mux u_bank_mux (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .rd_en       (eq_rd_en),
        .rd_bank     (eq_rd_bank),
        .bank_data   (bank_rd_data),
        .out_valid   (eq_rd_valid),
        .out_data    (eq_rd_data)
    );

    // ========================================================================
    // Descrambler and hop equalizer
    // ========================================================================
    logic        pilot_valid;
    logic        pilot_ready;
    logic        pilot_correlate;
    logic [9:0]  pilot_index;
    logic [15:0] pilot_i;
    logic [15:0] pilot_q;
    logic        corr_clear;
    logic [39:0] corr_i;
    logic [39:0] corr_q;
    logic        combiner_idle;

    hop_equalizer u_equalizer (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .test_enable     (scan_en),
        .abort           (meas_abort),
        .start           (eq_start),
        .occasion        (eq_occasion),
        .done            (eq_done),
        .cell_id         (run_cell_id),
        .crs             (run_crs),
        .subframe        (run_subframe),
        .num_hops        (run_num_hops),
        .seq_offset      (run_seq_offset),
        .rd_en           (eq_rd_en),
        .rd_bank         (eq_rd_bank),
        .rd_addr         (eq_rd_addr),
        .rd_valid        (eq_rd_valid),
        .rd_data         (eq_rd_data),
        .pilot_valid     (pilot_valid),
        .pilot_ready     (pilot_ready),
        .pilot_correlate (pilot_correlate),
        .pilot_index     (pilot_index),
        .pilot_i         (pilot_i),
        .pilot_q         (pilot_q),
        .corr_clear      (corr_clear),
        .corr_i          (corr_i),
        .corr_q          (corr_q),
        .combiner_idle   (combiner_idle)
    );

    // ========================================================================
    // Occasion combiner and its banks
    // ========================================================================
    logic        sweep_rd_en;
    logic        sweep_rd_all;
    logic [1:0]  sweep_rd_bank;
    logic [7:0]  sweep_rd_addr;
    logic [47:0] comb_rd_data [3];

    occasion_combiner u_combiner (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .test_enable     (scan_en),
        .abort           (meas_abort),
        .clear_start     (clear_start),
        .clear_done      (clear_done),
        .pilot_valid     (pilot_valid),
        .pilot_ready     (pilot_ready),
        .pilot_correlate (pilot_correlate),
        .pilot_index     (pilot_index),
        .pilot_i         (pilot_i),
        .pilot_q         (pilot_q),
        .corr_clear      (corr_clear),
        .corr_i          (corr_i),
        .corr_q          (corr_q),
        .idle            (combiner_idle),
        .sweep_rd_en     (sweep_rd_en),
        .sweep_rd_all    (sweep_rd_all),
        .sweep_rd_bank   (sweep_rd_bank),
        .sweep_rd_addr   (sweep_rd_addr),
        .bank_rd_data    (comb_rd_data)
    );

    // ========================================================================
    // Delay lanes and profile bank
    // ========================================================================
    logic        prof_wr_en;
    logic [7:0]  prof_wr_addr;
    logic [31:0] prof_wr_data;
    logic        prof_rd_en;
    logic [7:0]  prof_rd_addr;
    logic [31:0] prof_rd_data;

    delay_sweep #(
        .LANES (LANES)
    ) u_sweep (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .test_enable  (scan_en),
        .abort        (meas_abort),
        .start        (sweep_start),
        .done         (sweep_done),
        .cycles       (sweep_cycles),
        .power_shift  (run_power_shift),
        .rd_en        (sweep_rd_en),
        .rd_all       (sweep_rd_all),
        .rd_bank      (sweep_rd_bank),
        .rd_addr      (sweep_rd_addr),
        .bank_data    (comb_rd_data),
        .prof_wr_en   (prof_wr_en),
        .prof_wr_addr (prof_wr_addr),
        .prof_wr_data (prof_wr_data)
    );

    profile_bank u_profile (
        .clk         (clk_core),
        .test_enable (scan_en),
        .wr_en       (prof_wr_en),
        .wr_addr     (prof_wr_addr),
        .wr_data     (prof_wr_data),
        .rd_en       (prof_rd_en),
        .rd_addr     (prof_rd_addr),
        .rd_data     (prof_rd_data)
    );

    // ========================================================================
    // Detector
    // ========================================================================
    detector u_detector (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .test_enable  (scan_en),
        .abort        (meas_abort),
        .start        (detect_start),
        .done         (detect_done),
        .threshold    (run_threshold),
        .detected     (det_detected),
        .path_bin     (det_path_bin),
        .fraction     (det_fraction),
        .peak         (det_peak),
        .noise        (det_noise),
        .prof_rd_en   (prof_rd_en),
        .prof_rd_addr (prof_rd_addr),
        .prof_rd_data (prof_rd_data),
        .host_rd_req  (host_rd_req),
        .host_rd_addr (host_rd_addr),
        .host_rd_ack  (host_rd_ack),
        .host_rd_data (host_rd_data)
    );

    // Scan chains are stitched on the placed database
    assign scan_out = '0;

endmodule
