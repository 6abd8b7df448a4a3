// ----------------------------------------------------------------------------
// ahb_regfile.sv : AHB-Lite registers, interrupt, host side of core link
// ----------------------------------------------------------------------------
module ahb_regfile #(
    parameter int LANES = 3
) (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    // Byte lanes, SEQ and the unused write data bits are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,
    output logic        irq,

    input  logic        core_up,
    output logic        start_toggle,
    output logic        abort_toggle,
    input  logic        done_toggle,
    output logic        preq_toggle,
    output logic [7:0]  preq_addr,
    input  logic        pack_toggle,
    input  logic [31:0] pack_data,

    output logic [11:0] cfg_cell_id,
    output logic        cfg_crs,
    output logic [3:0]  cfg_subframe,
    output logic [3:0]  cfg_num_hops,
    output logic [3:0]  cfg_num_occasions,
    output logic [7:0]  cfg_seq_offset,
    output logic [7:0]  cfg_threshold,
    output logic [5:0]  cfg_power_shift,

    input  logic        res_aborted,
    input  logic        res_detected,
    input  logic [7:0]  res_path_bin,
    input  logic [7:0]  res_fraction,
    input  logic [31:0] res_peak,
    input  logic [31:0] res_noise,
    input  logic [17:0] res_sweep_cycles
);

    // ========================================================================
    // Register map (word addresses)
    // ========================================================================
    localparam logic [9:0]  ID_ADDRESS           = 10'h000;
    localparam logic [9:0]  CTRL_ADDRESS         = 10'h001;
    localparam logic [9:0]  STATUS_ADDRESS       = 10'h002;
    localparam logic [9:0]  IRQ_ENABLE_ADDRESS   = 10'h003;
    localparam logic [9:0]  CELL_ADDRESS         = 10'h004;
    localparam logic [9:0]  MEASURE_ADDRESS      = 10'h005;
    localparam logic [9:0]  DETECT_ADDRESS       = 10'h006;
    localparam logic [9:0]  PATH_ADDRESS         = 10'h008;
    localparam logic [9:0]  PEAK_ADDRESS         = 10'h009;
    localparam logic [9:0]  NOISE_ADDRESS        = 10'h00A;
    localparam logic [9:0]  SWEEP_CYCLES_ADDRESS = 10'h00B;

    localparam logic [31:0] ID_VALUE             = 32'h4F54_0002;

    // ========================================================================
    // Host link toggles
    // ========================================================================
    logic start_accept;
    logic abort_accept;
    logic profile_request;
    logic done_event;
    logic pack_event;

    toggle_sender u_start_sender (
        .clk     (hclk),
        .rst_n   (hresetn),
        .link_up (core_up),
        .send    (start_accept),
        .toggle  (start_toggle)
    );

    toggle_sender u_abort_sender (
        .clk     (hclk),
        .rst_n   (hresetn),
        .link_up (core_up),
        .send    (abort_accept),
        .toggle  (abort_toggle)
    );

    toggle_sender u_preq_sender (
        .clk     (hclk),
        .rst_n   (hresetn),
        .link_up (core_up),
        .send    (profile_request),
        .toggle  (preq_toggle)
    );

    toggle_receiver u_done_receiver (
        .clk         (hclk),
        .rst_n       (hresetn),
        .link_up     (core_up),
        .toggle_in   (done_toggle),
        .event_pulse (done_event)
    );

    toggle_receiver u_pack_receiver (
        .clk         (hclk),
        .rst_n       (hresetn),
        .link_up     (core_up),
        .toggle_in   (pack_toggle),
        .event_pulse (pack_event)
    );

    // ========================================================================
    // Address phase
    // ========================================================================
    logic       transfer;
    logic       profile_read;
    logic       write_pending;
    logic [9:0] word_address;

    assign transfer     = hsel & hready & htrans[1];
    assign profile_read = transfer & !hwrite & (haddr[11:10] == 2'b01);

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            write_pending <= 1'b0;
            word_address  <= '0;
        end else begin
            write_pending <= transfer & hwrite & (hsize == 3'b010);
            if (transfer) begin
                word_address <= haddr[11:2];
            end
        end
    end

    // ========================================================================
    // Data phase write strobes
    // ========================================================================
    logic busy;
    logic write_ctrl;
    logic write_status;
    logic write_irq_enable;
    logic write_cell;
    logic write_measure;
    logic write_detect;
    logic start_request;

    assign write_ctrl       = write_pending & (word_address == CTRL_ADDRESS);
    assign write_status     = write_pending & (word_address == STATUS_ADDRESS);
    assign write_irq_enable = write_pending & (word_address == IRQ_ENABLE_ADDRESS);
    assign write_cell       = write_pending & (word_address == CELL_ADDRESS) & !busy;
    assign write_measure    = write_pending & (word_address == MEASURE_ADDRESS) & !busy;
    assign write_detect     = write_pending & (word_address == DETECT_ADDRESS) & !busy;

    assign start_request = write_ctrl & hwdata[0];
    assign start_accept  = start_request & !busy & core_up;
    assign abort_accept  = write_ctrl & hwdata[1] & busy;

    // ========================================================================
    // Configuration
    // ========================================================================
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            cfg_cell_id       <= '0;
            cfg_crs           <= 1'b0;
            cfg_subframe      <= '0;
            cfg_num_hops      <= 4'd1;
            cfg_num_occasions <= 4'd1;
            cfg_seq_offset    <= '0;
            cfg_threshold     <= 8'h40;
            cfg_power_shift   <= 6'h16;
        end else begin
            if (write_cell) begin
                cfg_cell_id  <= hwdata[11:0];
                cfg_crs      <= hwdata[12];
                cfg_subframe <= hwdata[19:16];
            end
            if (write_measure) begin
                cfg_num_hops      <= hwdata[3:0];
                cfg_num_occasions <= hwdata[11:8];
                cfg_seq_offset    <= hwdata[23:16];
            end
            if (write_detect) begin
                cfg_threshold   <= hwdata[7:0];
                cfg_power_shift <= hwdata[13:8];
            end
        end
    end

    // ========================================================================
    // Status, events and interrupt
    // ========================================================================
    logic       busy_next;
    logic       done_flag;
    logic       aborted_flag;
    logic       start_ignored_flag;
    logic       done_next;
    logic       aborted_next;
    logic       start_ignored_next;
    logic [2:1] irq_enable;
    logic [2:1] irq_enable_next;

    // A core reset is seen only as the link falling, and BUSY must not wait
    // for a done report that will never come
    always_comb begin
        busy_next = busy;
        if (start_accept) begin
            busy_next = 1'b1;
        end else if (done_event || !core_up) begin
            busy_next = 1'b0;
        end
    end

    // Setting wins over a clear in the same cycle. An accepted START clears
    // the three event flags as a W1C write of them would (change order M1,
    // release 1.2); a START that is ignored clears nothing.
    always_comb begin
        done_next          = done_flag;
        aborted_next       = aborted_flag;
        start_ignored_next = start_ignored_flag;
        irq_enable_next    = irq_enable;

        if (write_status) begin
            done_next          = done_flag & !hwdata[1];
            aborted_next       = aborted_flag & !hwdata[2];
            start_ignored_next = start_ignored_flag & !hwdata[3];
        end
        if (start_accept) begin
            done_next          = 1'b0;
            aborted_next       = 1'b0;
            start_ignored_next = 1'b0;
        end
        if (write_irq_enable) begin
            irq_enable_next = hwdata[2:1];
        end

        if (done_event && !res_aborted) begin
            done_next = 1'b1;
        end
        if ((done_event && res_aborted) || (busy && !core_up)) begin
            aborted_next = 1'b1;
        end
        if (start_request && !start_accept) begin
            start_ignored_next = 1'b1;
        end
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            busy               <= 1'b0;
            done_flag          <= 1'b0;
            aborted_flag       <= 1'b0;
            start_ignored_flag <= 1'b0;
            irq_enable         <= '0;
            irq                <= 1'b0;
        end else begin
            busy               <= busy_next;
            done_flag          <= done_next;
            aborted_flag       <= aborted_next;
            start_ignored_flag <= start_ignored_next;
            irq_enable         <= irq_enable_next;
            irq                <= (done_next & irq_enable_next[1]) | (aborted_next & irq_enable_next[2]);
        end
    end

    // ========================================================================
    // Results
    // ========================================================================
    logic        detected;
    logic [7:0]  path_bin;
    logic [7:0]  fraction;
    logic [31:0] peak;
    logic [31:0] noise;
    logic [17:0] sweep_cycles;

    // The core holds res_* static from before its done toggle until the next
    // start, so they are sampled only on the synchronized event
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            detected     <= 1'b0;
            path_bin     <= '0;
            fraction     <= '0;
            peak         <= '0;
            noise        <= '0;
            sweep_cycles <= '0;
        end else if (done_event && !res_aborted) begin
            detected     <= res_detected;
            path_bin     <= res_path_bin;
            fraction     <= res_fraction;
            peak         <= res_peak;
            noise        <= res_noise;
            sweep_cycles <= res_sweep_cycles;
        end
    end

    // ========================================================================
    // Profile reads
    // ========================================================================
    typedef enum logic [1:0] {
        PROFILE_IDLE        = 2'b00,
        PROFILE_WAIT        = 2'b01,
        PROFILE_ERROR_FIRST = 2'b11,
        PROFILE_ERROR_LAST  = 2'b10
    } profile_state_t;

    profile_state_t profile_state;
    profile_state_t profile_state_next;
    logic           profile_refused;
    logic [31:0]    profile_data;

    // Decided on the value BUSY takes at this edge, so a read right behind a
    // START write is refused as well
    assign profile_refused = busy_next | !core_up;
    assign profile_request = profile_read & !profile_refused;

    always_comb begin
        profile_state_next = profile_state;
        case (profile_state)
            PROFILE_WAIT: begin
                if (!core_up) begin
                    profile_state_next = PROFILE_ERROR_FIRST;
                end else if (pack_event) begin
                    profile_state_next = PROFILE_IDLE;
                end
            end
            PROFILE_ERROR_FIRST: begin
                profile_state_next = PROFILE_ERROR_LAST;
            end
            default: begin
                if (profile_read && profile_refused) begin
                    profile_state_next = PROFILE_ERROR_FIRST;
                end else if (profile_read) begin
                    profile_state_next = PROFILE_WAIT;
                end else begin
                    profile_state_next = PROFILE_IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            profile_state <= PROFILE_IDLE;
            preq_addr     <= '0;
            profile_data  <= '0;
        end else begin
            profile_state <= profile_state_next;
            if (profile_request) begin
                preq_addr <= haddr[9:2];
            end
            if (pack_event) begin
                profile_data <= pack_data;
            end
        end
    end

    assign hreadyout = (profile_state != PROFILE_WAIT) && (profile_state != PROFILE_ERROR_FIRST);
    assign hresp     = (profile_state == PROFILE_ERROR_FIRST) || (profile_state == PROFILE_ERROR_LAST);

    // ========================================================================
    // Read data
    // ========================================================================
    logic [31:0] status_value;

    always_comb begin
        status_value        = '0;
        status_value[0]     = busy;
        status_value[1]     = done_flag;
        status_value[2]     = aborted_flag;
        status_value[3]     = start_ignored_flag;
        status_value[4]     = detected;
        status_value[5]     = !core_up;
        status_value[18:16] = 3'(LANES);
    end

    always_comb begin
        hrdata = '0;
        case (word_address)
            ID_ADDRESS:           hrdata = ID_VALUE;
            STATUS_ADDRESS:       hrdata = status_value;
            IRQ_ENABLE_ADDRESS:   hrdata[2:1] = irq_enable;
            CELL_ADDRESS:         hrdata = {12'b0, cfg_subframe, 3'b0, cfg_crs, cfg_cell_id};
            MEASURE_ADDRESS:      hrdata = {8'b0, cfg_seq_offset, 4'b0, cfg_num_occasions, 4'b0, cfg_num_hops};
            DETECT_ADDRESS:       hrdata = {18'b0, cfg_power_shift, cfg_threshold};
            PATH_ADDRESS:         hrdata = {15'b0, detected, fraction, path_bin};
            PEAK_ADDRESS:         hrdata = peak;
            NOISE_ADDRESS:        hrdata = noise;
            SWEEP_CYCLES_ADDRESS: hrdata = {14'b0, sweep_cycles};
            default: begin
                if (word_address[9:8] == 2'b01) begin
                    hrdata = profile_data;
                end
            end
        endcase
    end

endmodule
