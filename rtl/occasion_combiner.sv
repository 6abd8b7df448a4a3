// ----------------------------------------------------------------------------
// occasion_combiner.sv : per-subcarrier occasion sums and correlation
// ----------------------------------------------------------------------------
module occasion_combiner (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        abort,
    input  logic        clear_start,
    output logic        clear_done,
    input  logic        pilot_valid,
    output logic        pilot_ready,
    input  logic        pilot_correlate,
    input  logic [9:0]  pilot_index,
    input  logic [15:0] pilot_i,
    input  logic [15:0] pilot_q,
    input  logic        corr_clear,
    output logic [39:0] corr_i,
    output logic [39:0] corr_q,
    output logic        idle,
    input  logic        sweep_rd_en,
    input  logic        sweep_rd_all,
    input  logic [1:0]  sweep_rd_bank,
    input  logic [7:0]  sweep_rd_addr,
    output logic [47:0] bank_rd_data [3]
);

    localparam logic [7:0] LAST_ADDRESS = 8'd191;

    // ========================================================================
    // Clock gates
    // ========================================================================
    // The outer gate clocks the banks and their read registers, for the
    // sweep's reads as well. The inner gate clocks the rest, which has
    // nothing to do while the sweep reads: in run r24's workload the outer
    // gate was open 42.6% of the time and the sweep's own gate 39.8%.
    logic gated_clk;
    logic combine_clk;
    logic busy;
    logic combine_busy;
    logic wake;
    logic combine_wake;

    assign wake         = pilot_valid | clear_start | corr_clear | abort | sweep_rd_en | busy;
    assign combine_wake = pilot_valid | clear_start | corr_clear | abort | combine_busy;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (wake),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    clock_gate u_combine_gate (
        .clk         (gated_clk),
        .enable      (combine_wake),
        .test_enable (test_enable),
        .gated_clk   (combine_clk)
    );

    // ========================================================================
    // Bank clear
    // ========================================================================
    logic       clearing;
    logic [7:0] clear_address;

    always_ff @(posedge combine_clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing   <= 1'b0;
            clear_done <= 1'b0;
        end else if (abort) begin
            clearing   <= 1'b0;
            clear_done <= 1'b0;
        end else begin
            clear_done <= clearing && (clear_address == LAST_ADDRESS);
            if (clear_start) begin
                clearing <= 1'b1;
            end else if (clearing && (clear_address == LAST_ADDRESS)) begin
                clearing <= 1'b0;
            end
        end
    end

    always_ff @(posedge combine_clk) begin
        if (clear_start) begin
            clear_address <= '0;
        end else if (clearing) begin
            clear_address <= clear_address + 8'd1;
        end
    end

    // ========================================================================
    // Request decode
    // ========================================================================
    logic       accept;
    logic [2:0] index_bank;
    logic [7:0] index_address;

    always_comb begin
        if (pilot_index >= 10'd384) begin
            index_bank    = 3'b100;
            index_address = 8'(pilot_index - 10'd384);
        end else if (pilot_index >= 10'd192) begin
            index_bank    = 3'b010;
            index_address = 8'(pilot_index - 10'd192);
        end else begin
            index_bank    = 3'b001;
            index_address = pilot_index[7:0];
        end
    end

    // ========================================================================
    // Request pipeline
    // ========================================================================
    // request: address at the bank pins, read issued
    // access:  bank reads the word
    // operand: word in the output register, sum formed
    // result:  sum written back, or correlation products formed
    logic        request_valid;
    logic        request_correlate;
    logic [2:0]  request_bank;
    logic [7:0]  request_address;
    logic [15:0] request_i;
    logic [15:0] request_q;

    logic        access_valid;
    logic        access_correlate;
    logic [2:0]  access_bank;
    logic [7:0]  access_address;
    logic [15:0] access_i;
    logic [15:0] access_q;

    logic        operand_valid;
    logic        operand_correlate;
    logic [2:0]  operand_bank;
    logic [7:0]  operand_address;
    logic [15:0] operand_i;
    logic [15:0] operand_q;

    logic        result_valid;
    logic        result_correlate;
    logic [2:0]  result_bank;
    logic [7:0]  result_address;
    logic [47:0] result_word;

    logic        write_back;

    // A request is held off when the add three ahead would write in the cycle
    // its read needs the port, and for one cycle after a correlate, whose
    // products take two cycles of the multipliers.
    assign pilot_ready = !clearing
                       && !(operand_valid && !operand_correlate)
                       && !(request_valid && request_correlate);

    assign accept     = pilot_valid && pilot_ready;
    assign write_back = result_valid && !result_correlate;

    always_ff @(posedge combine_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid     <= 1'b0;
            access_valid      <= 1'b0;
            operand_valid     <= 1'b0;
            result_valid      <= 1'b0;
            request_correlate <= 1'b0;
            access_correlate  <= 1'b0;
            operand_correlate <= 1'b0;
            result_correlate  <= 1'b0;
            request_bank      <= '0;
            access_bank       <= '0;
            operand_bank      <= '0;
            result_bank       <= '0;
        end else if (abort) begin
            request_valid <= 1'b0;
            access_valid  <= 1'b0;
            operand_valid <= 1'b0;
            result_valid  <= 1'b0;
        end else begin
            assert (!(sweep_rd_en && !idle))
                else $error("occasion_combiner: sweep read while requests are in service");
            assert (!(request_valid && (write_back || clearing)))
                else $error("occasion_combiner: read and write on one port");
            assert (!(accept && (pilot_index > 10'd575)))
                else $error("occasion_combiner: subcarrier index out of range");

            request_valid <= accept;
            access_valid  <= request_valid;
            operand_valid <= access_valid;
            result_valid  <= operand_valid;
            if (accept) begin
                request_correlate <= pilot_correlate;
                request_bank      <= index_bank;
            end
            if (request_valid) begin
                access_correlate <= request_correlate;
                access_bank      <= request_bank;
            end
            if (access_valid) begin
                operand_correlate <= access_correlate;
                operand_bank      <= access_bank;
            end
            if (operand_valid) begin
                result_correlate <= operand_correlate;
                result_bank      <= operand_bank;
            end
        end
    end

    always_ff @(posedge combine_clk) begin
        if (accept) begin
            request_address <= index_address;
            request_i       <= pilot_i;
            request_q       <= pilot_q;
        end
        if (request_valid) begin
            access_address <= request_address;
            access_i       <= request_i;
            access_q       <= request_q;
        end
        if (access_valid) begin
            operand_address <= access_address;
            operand_i       <= access_i;
            operand_q       <= access_q;
        end
    end

    // ========================================================================
    // Stored word and forwarding
    // ========================================================================
    // The read of a request overtakes the write-back of the two requests
    // before it, so a word still on its way to the bank is taken from the
    // result register or from the copy of the last write instead. The choice
    // is made in the access stage and registered, so that the operand stage
    // has a plain one-hot AND-OR in front of its adders.
    logic        last_write_valid;
    logic [2:0]  last_write_bank;
    logic [7:0]  last_write_address;
    logic [47:0] last_write_word;
    logic        next_forward_result;
    logic        next_forward_last_write;
    logic        forward_result;
    logic        forward_last_write;
    logic [2:0]  select_bank;
    logic [47:0] stored_word;

    assign next_forward_result = operand_valid && !operand_correlate && !abort
                              && (operand_bank == access_bank)
                              && (operand_address == access_address);

    always_comb begin
        if (clear_start || abort) begin
            next_forward_last_write = 1'b0;
        end else if (write_back) begin
            next_forward_last_write = (result_bank == access_bank)
                                   && (result_address == access_address);
        end else begin
            next_forward_last_write = last_write_valid
                                   && (last_write_bank == access_bank)
                                   && (last_write_address == access_address);
        end
    end

    always_ff @(posedge combine_clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_result     <= 1'b0;
            forward_last_write <= 1'b0;
            select_bank        <= '0;
        end else begin
            forward_result     <= next_forward_result;
            forward_last_write <= next_forward_last_write && !next_forward_result;
            if (next_forward_result || next_forward_last_write) begin
                select_bank <= '0;
            end else begin
                select_bank <= access_bank;
            end
        end
    end

    always_comb begin
        stored_word = '0;
        for (int bank = 0; bank < 3; bank++) begin
            if (select_bank[bank]) begin
                stored_word = stored_word | bank_rd_data[bank];
            end
        end
        if (forward_result) begin
            stored_word = stored_word | result_word;
        end
        if (forward_last_write) begin
            stored_word = stored_word | last_write_word;
        end
    end

    always_ff @(posedge combine_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_write_valid <= 1'b0;
        end else begin
            // The registered choice must match the one of the operand stage
            if (operand_valid) begin
                assert (forward_result == (write_back && (result_bank == operand_bank)
                                           && (result_address == operand_address)))
                    else $error("occasion_combiner: result forwarding out of step");
                assert (forward_result || (forward_last_write == (last_write_valid
                                           && (last_write_bank == operand_bank)
                                           && (last_write_address == operand_address))))
                    else $error("occasion_combiner: last-write forwarding out of step");
                assert (forward_result || forward_last_write || (select_bank == operand_bank))
                    else $error("occasion_combiner: bank selection out of step");
            end

            if (clear_start || abort) begin
                last_write_valid <= 1'b0;
            end else if (write_back) begin
                last_write_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge combine_clk) begin
        if (write_back) begin
            last_write_bank    <= result_bank;
            last_write_address <= result_address;
            last_write_word    <= result_word;
        end
    end

    // ========================================================================
    // Read-add-write sum
    // ========================================================================
    logic [23:0] sum_i;
    logic [23:0] sum_q;

    // Wraps modulo 2^24
    always_comb begin
        sum_i = stored_word[47:24] + {{8{operand_i[15]}}, operand_i};
        sum_q = stored_word[23:0] + {{8{operand_q[15]}}, operand_q};
    end

    always_ff @(posedge combine_clk) begin
        if (operand_valid) begin
            result_address <= operand_address;
            if (operand_correlate) begin
                result_word <= stored_word;
            end else begin
                result_word <= {sum_i, sum_q};
            end
        end
    end

    // ========================================================================
    // Bank ports
    // ========================================================================
    logic [2:0]  bank_enable;
    logic [2:0]  bank_write;
    logic [7:0]  bank_address [3];
    logic [7:0]  own_address;
    logic [47:0] write_word;
    logic [47:0] macro_data [3];
    logic [2:0]  read_pending;

    always_comb begin
        if (clearing) begin
            own_address = clear_address;
        end else if (write_back) begin
            own_address = result_address;
        end else begin
            own_address = request_address;
        end
    end

    assign write_word = clearing ? '0 : result_word;

    for (genvar bank = 0; bank < 3; bank++) begin : gen_bank
        // Sweep reads go from the sweep's address register through this mux
        // alone, to keep the combiner read within its four cycles
        always_comb begin
            if (sweep_rd_en) begin
                bank_enable[bank]  = sweep_rd_all || (sweep_rd_bank == 2'(bank));
                bank_write[bank]   = 1'b0;
                bank_address[bank] = sweep_rd_addr;
            end else begin
                bank_enable[bank]  = clearing
                                  || (write_back && result_bank[bank])
                                  || (request_valid && request_bank[bank]);
                bank_write[bank]   = clearing || (write_back && result_bank[bank]);
                bank_address[bank] = own_address;
            end
        end

        sram_256x48 u_bank (
            .clk   (gated_clk),
            .enable(bank_enable[bank]),
            .write (bank_write[bank]),
            .addr  (bank_address[bank]),
            .wdata (write_word),
            .wmask ({48{1'b1}}),
            .rdata (macro_data[bank])
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                read_pending[bank] <= 1'b0;
            end else begin
                read_pending[bank] <= bank_enable[bank] && !bank_write[bank];
            end
        end

        // Output register beside the bank
        always_ff @(posedge gated_clk) begin
            if (read_pending[bank]) begin
                bank_rd_data[bank] <= macro_data[bank];
            end
        end
    end

    // ========================================================================
    // Correlation
    // ========================================================================
    // Two multipliers take the four products of a correlate over two cycles.
    // Each product is formed from four 16x4 partial products in one cycle,
    // summed to two 16x8 halves in the next, and the accumulator adds both
    // halves in the third. wI is negated for the second QQ product, so both
    // sums only ever add.
    logic               multiply_first;
    logic               multiply_second;
    logic signed [15:0] factor_a;
    logic signed [16:0] factor_b;
    logic [15:0]        factor_c;
    logic signed [3:0]  factor_c_top;
    logic signed [4:0]  factor_c_nibble [3];
    logic               partial_valid;
    logic signed [19:0] partial_a [4];
    logic signed [19:0] partial_b [4];
    logic               product_valid;
    logic signed [23:0] product_a_high;
    logic signed [23:0] product_a_low;
    logic signed [23:0] product_b_high;
    logic signed [23:0] product_b_low;

    assign multiply_first = result_valid && result_correlate;

    // Correlation operand sat16(sum >>> 4)
    function automatic logic [15:0] operand_of(input logic [23:0] sum);
        if (sum[23:19] == 5'b00000 || sum[23:19] == 5'b11111) begin
            operand_of = sum[19:4];
        end else begin
            operand_of = sum[23] ? 16'h8000 : 16'h7fff;
        end
    endfunction

    // wI * cI and wQ * cI first, then wQ * cQ and -wI * cQ
    always_ff @(posedge combine_clk) begin
        if (operand_valid && operand_correlate) begin
            factor_a <= operand_i;
            factor_b <= {operand_q[15], operand_q};
            factor_c <= operand_of(stored_word[47:24]);
        end else if (multiply_first) begin
            factor_a <= 16'(factor_b);
            factor_b <= -17'(factor_a);
            factor_c <= operand_of(result_word[23:0]);
        end
    end

    // Top nibble signed, the other three unsigned
    assign factor_c_top = factor_c[15:12];
    for (genvar nibble = 0; nibble < 3; nibble++) begin : gen_nibble
        assign factor_c_nibble[nibble] = {1'b0, factor_c[4 * nibble +: 4]};
    end

    always_ff @(posedge combine_clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_second <= 1'b0;
            partial_valid   <= 1'b0;
            product_valid   <= 1'b0;
        end else if (abort) begin
            multiply_second <= 1'b0;
            partial_valid   <= 1'b0;
            product_valid   <= 1'b0;
        end else begin
            multiply_second <= multiply_first;
            partial_valid   <= multiply_first || multiply_second;
            product_valid   <= partial_valid;
        end
    end

    always_ff @(posedge combine_clk) begin
        if (multiply_first || multiply_second) begin
            for (int nibble = 0; nibble < 3; nibble++) begin
                partial_a[nibble] <= factor_a * factor_c_nibble[nibble];
                partial_b[nibble] <= factor_b * factor_c_nibble[nibble];
            end
            partial_a[3] <= factor_a * factor_c_top;
            partial_b[3] <= factor_b * factor_c_top;
        end
    end

    // Both factors times 16-bit cI or cQ stay within 24 bits per half. The
    // products are zero whenever product_valid is low, so that the sums
    // below need no gate on their terms.
    always_ff @(posedge combine_clk) begin
        if (partial_valid && !abort) begin
            product_a_high <= {partial_a[3], 4'd0} + 24'(partial_a[2]);
            product_a_low  <= {partial_a[1], 4'd0} + 24'(partial_a[0]);
            product_b_high <= {partial_b[3], 4'd0} + 24'(partial_b[2]);
            product_b_low  <= {partial_b[1], 4'd0} + 24'(partial_b[0]);
        end else begin
            product_a_high <= '0;
            product_a_low  <= '0;
            product_b_high <= '0;
            product_b_low  <= '0;
        end
    end

    // ========================================================================
    // Correlation sums
    // ========================================================================
    // Each 40-bit sum adds in two halves split at bit 20. The carry of the
    // low half, up to 2, enters the high half one cycle later, and settle
    // folds the last one in before idle is raised.
    logic        settle;
    logic [39:0] term_a_high;
    logic [39:0] term_a_low;
    logic [39:0] term_b_high;
    logic [39:0] term_b_low;
    logic [1:0]  carry_i;
    logic [1:0]  carry_q;
    logic [21:0] corr_i_low;
    logic [21:0] corr_q_low;
    logic [19:0] corr_i_high;
    logic [19:0] corr_q_high;

    assign term_a_high = {{8{product_a_high[23]}}, product_a_high, 8'd0};
    assign term_a_low  = {{16{product_a_low[23]}}, product_a_low};
    assign term_b_high = {{8{product_b_high[23]}}, product_b_high, 8'd0};
    assign term_b_low  = {{16{product_b_low[23]}}, product_b_low};

    assign corr_i_low  = 22'(corr_i[19:0]) + 22'(term_a_high[19:0]) + 22'(term_a_low[19:0]);
    assign corr_q_low  = 22'(corr_q[19:0]) + 22'(term_b_high[19:0]) + 22'(term_b_low[19:0]);
    assign corr_i_high = corr_i[39:20] + term_a_high[39:20] + term_a_low[39:20] + 20'(carry_i);
    assign corr_q_high = corr_q[39:20] + term_b_high[39:20] + term_b_low[39:20] + 20'(carry_q);

    always_ff @(posedge combine_clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 1'b0;
        end else begin
            assert (!(idle && (carry_i != 2'd0 || carry_q != 2'd0)))
                else $error("occasion_combiner: correlation carry left over while idle");
            settle <= product_valid;
        end
    end

    always_ff @(posedge combine_clk or negedge rst_n) begin
        if (!rst_n) begin
            carry_i <= '0;
            carry_q <= '0;
        end else if (corr_clear) begin
            carry_i <= '0;
            carry_q <= '0;
        end else if (product_valid || settle) begin
            carry_i <= corr_i_low[21:20];
            carry_q <= corr_q_low[21:20];
        end
    end

    always_ff @(posedge combine_clk) begin
        if (corr_clear) begin
            corr_i <= '0;
            corr_q <= '0;
        end else if (product_valid || settle) begin
            corr_i <= {corr_i_high, corr_i_low[19:0]};
            corr_q <= {corr_q_high, corr_q_low[19:0]};
        end
    end

    // ========================================================================
    // Status
    // ========================================================================
    assign idle = !(request_valid || access_valid || operand_valid || result_valid
                    || multiply_second || partial_valid || product_valid || settle
                    || clearing);

    assign combine_busy = !idle || clear_done;
    assign busy         = combine_busy || (|read_pending);

endmodule
