// ----------------------------------------------------------------------------
// delay_sweep.sv : delay lanes, combiner sweep and profile writes
// ----------------------------------------------------------------------------
module delay_sweep #(
    parameter int LANES = 3
) (
    input  logic        clk,
    // rst_n also quiets the read-path assertion
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        test_enable,
    /* verilator lint_off SYMRSVDWORD */
    input  logic        abort,
    /* verilator lint_on SYMRSVDWORD */
    input  logic        start,
    output logic        done,
    output logic [17:0] cycles,
    input  logic [5:0]  power_shift,
    output logic        rd_en,
    output logic        rd_all,
    output logic [1:0]  rd_bank,
    output logic [7:0]  rd_addr,
    input  logic [47:0] bank_data [3],
    output logic        prof_wr_en,
    output logic [7:0]  prof_wr_addr,
    output logic [31:0] prof_wr_data
);

    localparam int         BINS           = 256;
    localparam int         FULL_PASSES    = BINS / LANES;
    localparam bit         SPLIT          = (BINS % LANES) != 0;
    localparam logic [7:0] LAST_FULL_BASE = 8'(LANES * (FULL_PASSES - 1));
    localparam logic [7:0] LAST_ADDRESS   = 8'd191;
    localparam logic [1:0] LAST_BANK      = 2'd2;

    // ========================================================================
    // Clock gate
    // ========================================================================
    logic busy;
    logic sweep_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (start | abort | busy | done),
        .test_enable (test_enable),
        .gated_clk   (sweep_clk)
    );

    // ========================================================================
    // Combiner reads (edge 0)
    // ========================================================================
    // Subcarrier s is read from bank s / 192 at address s mod 192. The split
    // pass reads all three banks at once, one bank per lane.
    logic       launch;
    logic       bank_end;
    logic       pass_end;
    logic [7:0] pass_base;
    logic       read_valid;
    logic       read_first;

    assign launch     = start && !busy && !abort;
    assign bank_end   = rd_addr == LAST_ADDRESS;
    assign pass_end   = bank_end && (rd_all || rd_bank == LAST_BANK);
    assign read_valid = rd_en && !abort;
    assign read_first = rd_addr == 8'd0 && (rd_all || rd_bank == 2'd0);

    always_ff @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en     <= 1'b0;
            rd_all    <= 1'b0;
            rd_bank   <= 2'd0;
            rd_addr   <= 8'd0;
            pass_base <= 8'd0;
        end else if (abort) begin
            rd_en  <= 1'b0;
            rd_all <= 1'b0;
        end else if (launch) begin
            rd_en     <= 1'b1;
            rd_all    <= 1'b0;
            rd_bank   <= 2'd0;
            rd_addr   <= 8'd0;
            pass_base <= 8'd0;
        end else if (rd_en) begin
            if (!bank_end) begin
                rd_addr <= rd_addr + 8'd1;
            end else begin
                rd_addr <= 8'd0;
                if (!pass_end) begin
                    rd_bank <= rd_bank + 2'd1;
                end else begin
                    rd_bank   <= 2'd0;
                    pass_base <= pass_base + 8'(LANES);
                    if (rd_all) begin
                        rd_en  <= 1'b0;
                        rd_all <= 1'b0;
                    end else if (pass_base == LAST_FULL_BASE) begin
                        rd_en  <= SPLIT;
                        rd_all <= SPLIT;
                    end
                end
            end
        end
    end

    // Read cycles of the sweep
    always_ff @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            cycles <= 18'd0;
        end else if (launch) begin
            cycles <= 18'd0;
        end else if (rd_en) begin
            cycles <= cycles + 18'd1;
        end
    end

    // ========================================================================
    // Read pipeline tags
    // ========================================================================
    logic       address_valid;
    logic       address_first;
    logic       address_last;
    logic       address_split;
    logic [1:0] address_bank;
    logic       data_valid;
    logic       data_first;
    logic       data_last;
    logic       data_split;
    logic [1:0] data_bank;
    logic       select_valid;
    logic       select_first;
    logic       select_last;
    logic       select_split;

    always_ff @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            address_valid <= 1'b0;
            address_first <= 1'b0;
            address_last  <= 1'b0;
            address_split <= 1'b0;
            address_bank  <= 2'd0;
            data_valid    <= 1'b0;
            data_first    <= 1'b0;
            data_last     <= 1'b0;
            data_split    <= 1'b0;
            data_bank     <= 2'd0;
            select_valid  <= 1'b0;
            select_first  <= 1'b0;
            select_last   <= 1'b0;
            select_split  <= 1'b0;
        end else begin
            // edge 1: the bank clocks the address
            address_valid <= read_valid;
            address_first <= read_first;
            address_last  <= pass_end;
            address_split <= rd_all;
            address_bank  <= rd_bank;

            // edge 2: output register beside the bank
            data_valid    <= address_valid && !abort;
            data_first    <= address_first;
            data_last     <= address_last;
            data_split    <= address_split;
            data_bank     <= address_bank;

            // edge 3: bank select and fan-out
            select_valid  <= data_valid && !abort;
            select_first  <= data_first;
            select_last   <= data_last;
            select_split  <= data_split;
        end
    end

    // ========================================================================
    // Bank select and fan-out register (edge 3)
    // ========================================================================
    // In the split pass rd_bank stays 0, so select_word carries lane 0's own
    // bank and only the other lanes need a register of their own.
    logic [47:0] select_word;
    logic [47:0] split_word [LANES];

    always_ff @(posedge sweep_clk) begin
        select_word <= bank_data[data_bank];
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_split_word
        if (SPLIT && lane > 0) begin : gen_register
            always_ff @(posedge sweep_clk) begin
                if (data_valid && data_split) begin
                    split_word[lane] <= bank_data[lane];
                end
            end
        end else begin : gen_shared
            assign split_word[lane] = select_word;
        end
    end

    // ========================================================================
    // Lanes
    // ========================================================================
    logic [LANES-1:0] operand_valid;
    logic [LANES-1:0] power_request;
    logic [LANES-1:0] power_grant;
    logic [31:0]      lane_power [LANES];
    // Lane 0's own low bits, and all of them without the split, stay unused
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LANES-1:0] low_i;
    logic [LANES-1:0] low_q;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]       partner_i;
    logic [1:0]       partner_q;

    // Bin 255 at three lanes: lane 0 adds the other two lanes' partial sums
    // to its own one bit a cycle, and only in the split pass.
    if (SPLIT) begin : gen_partners
        assign partner_i = {low_i[2], low_i[1]};
        assign partner_q = {low_q[2], low_q[1]};
    end else begin : gen_no_partners
        assign partner_i = 2'd0;
        assign partner_q = 2'd0;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
        delay_lane #(
            .INDEX (lane)
        ) u_lane (
            .clk           (sweep_clk),
            .rst_n         (rst_n),
            .abort         (abort),
            .power_shift   (power_shift),
            .read_valid    (read_valid),
            .read_first    (read_first),
            .read_split    (rd_all),
            .read_base     (pass_base),
            .select_valid  (select_valid),
            .select_first  (select_first),
            .select_last   (select_last),
            .select_split  (select_split),
            .select_word   (select_word),
            .own_word      (split_word[lane]),
            .operand_valid (operand_valid[lane]),
            .merge_enable  (SPLIT && lane == 0),
            .partner_i     (partner_i),
            .partner_q     (partner_q),
            .low_i         (low_i[lane]),
            .low_q         (low_q[lane]),
            .power_request (power_request[lane]),
            .power         (lane_power[lane]),
            .power_grant   (power_grant[lane])
        );
    end

    // ========================================================================
    // Profile writes
    // ========================================================================
    // The lanes finish a pass together and are granted in lane order, so the
    // bins arrive in ascending order and the write address is a count.
    logic [31:0] granted_power;

    always_comb begin
        power_grant   = '0;
        granted_power = '0;
        for (int lane = LANES - 1; lane >= 0; lane--) begin
            if (power_request[lane]) begin
                power_grant   = '0;
                power_grant[lane] = 1'b1;
                granted_power = lane_power[lane];
            end
        end
    end

    // prof_wr_addr starts at 255 so that the first write goes to bin 0
    always_ff @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            prof_wr_en   <= 1'b0;
            prof_wr_addr <= 8'd255;
        end else if (abort) begin
            prof_wr_en   <= 1'b0;
        end else begin
            prof_wr_en <= |power_request;
            if (launch) begin
                prof_wr_addr <= 8'd255;
            end else if (|power_request) begin
                prof_wr_addr <= prof_wr_addr + 8'd1;
            end
        end
    end

    always_ff @(posedge sweep_clk) begin
        if (|power_request) begin
            prof_wr_data <= granted_power;
        end
    end

    // ========================================================================
    // Sweep state
    // ========================================================================
    logic last_write;

    assign last_write = prof_wr_en && prof_wr_addr == 8'd255;

    always_ff @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else if (abort) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= last_write;
            if (launch) begin
                busy <= 1'b1;
            end else if (last_write) begin
                busy <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Bounded combiner read path
    // ========================================================================
    // Every lane operand register must load exactly 4 edges after its read
    // address was issued (Friedberg-PRE specification, section 5.3).
    logic [3:0] read_history;

    always_ff @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_history <= 4'd0;
        end else if (abort) begin
            read_history <= 4'd0;
        end else begin
            read_history <= {read_history[2:0], rd_en};
        end
    end

    always_ff @(posedge sweep_clk) begin
        if (rst_n) begin
            for (int lane = 0; lane < LANES; lane++) begin
                assert (operand_valid[lane] == read_history[3])
                    else $error("lane %0d operand not loaded 4 edges after its read", lane);
            end
        end
    end

endmodule
