// ----------------------------------------------------------------------------
// delay_lane.sv : complex multiply-accumulate lane with serial power
// ----------------------------------------------------------------------------
module delay_lane #(
    parameter int INDEX = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    /* verilator lint_off SYMRSVDWORD */
    input  logic        abort,
    /* verilator lint_on SYMRSVDWORD */
    input  logic [5:0]  power_shift,

    // Read controls (edge 0)
    input  logic        read_valid,
    input  logic        read_first,
    input  logic        read_split,
    input  logic [7:0]  read_base,

    // Tags and words of the select stage (edge 3)
    input  logic        select_valid,
    input  logic        select_first,
    input  logic        select_last,
    input  logic        select_split,
    input  logic [47:0] select_word,
    input  logic [47:0] own_word,
    output logic        operand_valid,

    // Split bin, merged bit-serially into lane 0
    input  logic        merge_enable,
    input  logic [1:0]  partner_i,
    input  logic [1:0]  partner_q,
    output logic        low_i,
    output logic        low_q,

    // Profile write request
    output logic        power_request,
    output logic [31:0] power,
    input  logic        power_grant
);

    // ========================================================================
    // Twiddle generator
    // ========================================================================
    // In the split pass every lane evaluates bin 255 over its own bank, so
    // lane l starts at subcarrier 192 l.
    localparam logic [9:0] SPLIT_PHASE = 10'((192 * INDEX * 255) % 1024);

    logic signed [15:0] twiddle_cosine;
    logic signed [15:0] twiddle_sine;
    logic signed [16:0] twiddle_sum;

    twiddle_gen u_twiddle (
        .clk           (clk),
        .advance       (read_valid),
        .restart       (read_first),
        .step          (read_split ? 8'd255 : read_base + 8'(INDEX)),
        .start_phase   (read_split ? SPLIT_PHASE : 10'd0),
        .cosine        (twiddle_cosine),
        .sine          (twiddle_sine),
        .sum           (twiddle_sum)
    );

    // ========================================================================
    // Tags
    // ========================================================================
    // Stages after the operand register: 0 partial products
    localparam int STAGES = 1;

    logic              operand_first;
    logic              operand_last;
    logic              operand_split;
    logic [STAGES-1:0] stage_valid;
    logic [STAGES-1:0] stage_last;
    logic [STAGES-1:0] stage_split;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_first <= 1'b0;
            operand_last  <= 1'b0;
            operand_split <= 1'b0;
            stage_valid   <= '0;
            stage_last    <= '0;
            stage_split   <= '0;
        end else begin
            operand_valid <= select_valid && !abort;
            operand_first <= select_first;
            operand_last  <= select_last;
            operand_split <= select_split;
            stage_valid   <= STAGES'({stage_valid, operand_valid}) & {STAGES{!abort}};
            stage_last    <= STAGES'({stage_last, operand_last});
            stage_split   <= STAGES'({stage_split, operand_split});
        end
    end

    // ========================================================================
    // Operand register and pre-add (edge 4)
    // ========================================================================
    // AI = ac - bd and AQ = (a + b)(c + d) - ac - bd, with a, b the word's I
    // and Q and c, d the twiddle's cos and sin. The pre-add sits ahead of
    // the register because the partial-product registers have no setup
    // slack left for it.
    logic [47:0]        operand_word;
    logic signed [23:0] operand_i;
    logic signed [23:0] operand_q;
    logic signed [24:0] operand_sum;

    assign operand_word = select_split ? own_word : select_word;

    always_ff @(posedge clk) begin
        if (select_valid) begin
            operand_i   <= operand_word[47:24];
            operand_q   <= operand_word[23:0];
            operand_sum <= 25'(signed'(operand_word[47:24])) + 25'(signed'(operand_word[23:0]));
        end
    end

    // ========================================================================
    // Partial products (edge 5)
    // ========================================================================
    // Operands and twiddles are split into an unsigned low part and a
    // signed high part, so every multiplier is about 12 x 8 and its final
    // adder about 21 bits. The partial products are combined only in the
    // carry-save accumulators.
    logic [19:0]        ac_low_low;
    logic signed [20:0] ac_low_high;
    logic signed [20:0] ac_high_low;
    logic signed [19:0] ac_high_high;
    logic [19:0]        bd_low_low;
    logic signed [20:0] bd_low_high;
    logic signed [20:0] bd_high_low;
    logic signed [19:0] bd_high_high;
    logic [19:0]        sum_low_low;
    logic signed [21:0] sum_low_high;
    logic signed [21:0] sum_high_low;
    logic signed [21:0] sum_high_high;

    always_ff @(posedge clk) begin
        ac_low_low    <= operand_i[11:0] * twiddle_cosine[7:0];
        ac_low_high   <= signed'({1'b0, operand_i[11:0]}) * signed'(twiddle_cosine[15:8]);
        ac_high_low   <= signed'(operand_i[23:12]) * signed'({1'b0, twiddle_cosine[7:0]});
        ac_high_high  <= signed'(operand_i[23:12]) * signed'(twiddle_cosine[15:8]);
        bd_low_low    <= operand_q[11:0] * twiddle_sine[7:0];
        bd_low_high   <= signed'({1'b0, operand_q[11:0]}) * signed'(twiddle_sine[15:8]);
        bd_high_low   <= signed'(operand_q[23:12]) * signed'({1'b0, twiddle_sine[7:0]});
        bd_high_high  <= signed'(operand_q[23:12]) * signed'(twiddle_sine[15:8]);
        sum_low_low   <= operand_sum[11:0] * twiddle_sum[7:0];
        sum_low_high  <= signed'({1'b0, operand_sum[11:0]}) * signed'(twiddle_sum[16:8]);
        sum_high_low  <= signed'(operand_sum[24:12]) * signed'({1'b0, twiddle_sum[7:0]});
        sum_high_high <= signed'(operand_sum[24:12]) * signed'(twiddle_sum[16:8]);
    end

    // ========================================================================
    // Carry-save accumulators (edge 6)
    // ========================================================================
    // Each accumulator is a sum word and a carry word, modulo 2^50, so no
    // carry runs across the accumulator in a cycle. A signed term t of w bits
    // enters as a w-bit row with its top bit inverted (or all other bits
    // inverted when it is subtracted), and the offsets of all rows are added
    // as one constant. Unsigned terms are given a zero sign bit.
    function automatic logic [49:0] product_row(input logic [21:0] value, input int width,
                                                input int shift, input logic negate);
        logic [49:0] row;
        row = '0;
        for (int b = 0; b < width; b++) begin
            row[b + shift] = (b == width - 1) ? value[b] ^ !negate : value[b] ^ negate;
        end
        return row;
    endfunction

    function automatic logic [49:0] row_offset(input int width, input int shift, input logic negate);
        logic [49:0] top;
        top = 50'd1 << (width - 1 + shift);
        return negate ? (50'd1 << shift) - top : 50'd0 - top;
    endfunction

    function automatic void add_three(input logic [49:0] a, input logic [49:0] b, input logic [49:0] c,
                                      output logic [49:0] sum, output logic [49:0] carry);
        sum   = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // Offsets of the four rows of ac or bd, and of (a + b)(c + d)
    function automatic logic [49:0] product_offset(input logic negate);
        return row_offset(21, 0, negate) + row_offset(21, 8, negate)
             + row_offset(21, 12, negate) + row_offset(20, 20, negate);
    endfunction

    localparam logic [49:0] SUM_OFFSET = row_offset(21, 0, 1'b0) + row_offset(22, 8, 1'b0)
                                       + row_offset(22, 12, 1'b0) + row_offset(22, 20, 1'b0);
    localparam logic [49:0] OFFSET_I   = product_offset(1'b0) + product_offset(1'b1);
    localparam logic [49:0] OFFSET_Q   = SUM_OFFSET + product_offset(1'b1) + product_offset(1'b1);

    logic [49:0] rows_ac [4];
    logic [49:0] rows_minus_ac [4];
    logic [49:0] rows_minus_bd [4];
    logic [49:0] rows_sum [4];

    always_comb begin
        rows_ac[0]       = product_row(22'(ac_low_low), 21, 0, 1'b0);
        rows_ac[1]       = product_row(22'(ac_low_high), 21, 8, 1'b0);
        rows_ac[2]       = product_row(22'(ac_high_low), 21, 12, 1'b0);
        rows_ac[3]       = product_row(22'(ac_high_high), 20, 20, 1'b0);
        rows_minus_ac[0] = product_row(22'(ac_low_low), 21, 0, 1'b1);
        rows_minus_ac[1] = product_row(22'(ac_low_high), 21, 8, 1'b1);
        rows_minus_ac[2] = product_row(22'(ac_high_low), 21, 12, 1'b1);
        rows_minus_ac[3] = product_row(22'(ac_high_high), 20, 20, 1'b1);
        rows_minus_bd[0] = product_row(22'(bd_low_low), 21, 0, 1'b1);
        rows_minus_bd[1] = product_row(22'(bd_low_high), 21, 8, 1'b1);
        rows_minus_bd[2] = product_row(22'(bd_high_low), 21, 12, 1'b1);
        rows_minus_bd[3] = product_row(22'(bd_high_high), 20, 20, 1'b1);
        rows_sum[0]      = product_row(22'(sum_low_low), 21, 0, 1'b0);
        rows_sum[1]      = product_row(sum_low_high, 22, 8, 1'b0);
        rows_sum[2]      = product_row(sum_high_low, 22, 12, 1'b0);
        rows_sum[3]      = product_row(sum_high_high, 22, 20, 1'b0);
    end

    logic [49:0] accumulator_i;
    logic [49:0] accumulator_carry_i;
    logic [49:0] accumulator_q;
    logic [49:0] accumulator_carry_q;
    logic [49:0] next_i;
    logic [49:0] next_carry_i;
    logic [49:0] next_q;
    logic [49:0] next_carry_q;

    // AI = ac - bd
    always_comb begin
        logic [49:0] first_sum [3];
        logic [49:0] first_carry [3];
        logic [49:0] second_sum [2];
        logic [49:0] second_carry [2];
        logic [49:0] third_sum [2];
        logic [49:0] third_carry [2];
        logic [49:0] fourth_sum;
        logic [49:0] fourth_carry;

        add_three(rows_ac[0], rows_ac[1], rows_ac[2], first_sum[0], first_carry[0]);
        add_three(rows_ac[3], rows_minus_bd[0], rows_minus_bd[1], first_sum[1], first_carry[1]);
        add_three(rows_minus_bd[2], rows_minus_bd[3], OFFSET_I, first_sum[2], first_carry[2]);
        add_three(first_sum[0], first_carry[0], first_sum[1], second_sum[0], second_carry[0]);
        add_three(first_carry[1], first_sum[2], first_carry[2], second_sum[1], second_carry[1]);
        add_three(second_sum[0], second_carry[0], second_sum[1], third_sum[0], third_carry[0]);
        add_three(second_carry[1], accumulator_i, accumulator_carry_i, third_sum[1], third_carry[1]);
        add_three(third_sum[0], third_carry[0], third_sum[1], fourth_sum, fourth_carry);
        add_three(fourth_sum, fourth_carry, third_carry[1], next_i, next_carry_i);
    end

    // AQ = (a + b)(c + d) - ac - bd
    always_comb begin
        logic [49:0] first_sum [4];
        logic [49:0] first_carry [4];
        logic [49:0] second_sum [3];
        logic [49:0] second_carry [3];
        logic [49:0] third_sum [2];
        logic [49:0] third_carry [2];
        logic [49:0] fourth_sum [2];
        logic [49:0] fourth_carry [2];
        logic [49:0] fifth_sum;
        logic [49:0] fifth_carry;

        add_three(rows_sum[0], rows_sum[1], rows_sum[2], first_sum[0], first_carry[0]);
        add_three(rows_sum[3], rows_minus_ac[0], rows_minus_ac[1], first_sum[1], first_carry[1]);
        add_three(rows_minus_ac[2], rows_minus_ac[3], rows_minus_bd[0], first_sum[2], first_carry[2]);
        add_three(rows_minus_bd[1], rows_minus_bd[2], rows_minus_bd[3], first_sum[3], first_carry[3]);
        add_three(first_sum[0], first_carry[0], first_sum[1], second_sum[0], second_carry[0]);
        add_three(first_carry[1], first_sum[2], first_carry[2], second_sum[1], second_carry[1]);
        add_three(first_sum[3], first_carry[3], OFFSET_Q, second_sum[2], second_carry[2]);
        add_three(second_sum[0], second_carry[0], second_sum[1], third_sum[0], third_carry[0]);
        add_three(second_carry[1], second_sum[2], second_carry[2], third_sum[1], third_carry[1]);
        add_three(third_sum[0], third_carry[0], third_sum[1], fourth_sum[0], fourth_carry[0]);
        add_three(third_carry[1], accumulator_q, accumulator_carry_q, fourth_sum[1], fourth_carry[1]);
        add_three(fourth_sum[0], fourth_carry[0], fourth_sum[1], fifth_sum, fifth_carry);
        add_three(fifth_sum, fifth_carry, fourth_carry[1], next_q, next_carry_q);
    end

    // The accumulators are cleared in the cycle before the first product
    // of a bin, so that the wide clear reaches the register inputs only and
    // not the adders. operand_first is set in the idle cycles as well, which
    // is harmless.
    always_ff @(posedge clk) begin
        if (operand_first) begin
            accumulator_i       <= '0;
            accumulator_carry_i <= '0;
            accumulator_q       <= '0;
            accumulator_carry_q <= '0;
        end else if (stage_valid[STAGES-1]) begin
            accumulator_i       <= next_i;
            accumulator_carry_i <= next_carry_i;
            accumulator_q       <= next_q;
            accumulator_carry_q <= next_carry_q;
        end
    end

    // ========================================================================
    // Serial power
    // ========================================================================
    // At the end of its pass the bin's sum and carry words are copied to
    // sum_i and sum_q and their carry words. Every lane then adds the two
    // words bit-serially over 50 cycles, and in the split pass lane 0 also
    // takes in the other lanes' serial totals. The result is shifted right
    // one bit a cycle for power_shift cycles, then each part is saturated
    // and squared by shift and add over 16 cycles.
    typedef enum logic [2:0] {
        POWER_IDLE,
        POWER_MERGE,
        POWER_SHIFT,
        POWER_SQUARE_I,
        POWER_SQUARE_Q
    } power_state_t;

    localparam logic [5:0] MERGE_BITS = 6'd50;

    power_state_t power_state;
    logic [49:0]  sum_i;
    logic [49:0]  sum_q;
    logic [49:0]  sum_carry_i;
    logic [49:0]  sum_carry_q;
    logic         merge_split;
    logic         take_partners;
    logic [5:0]   shift_count;
    logic [3:0]   bit_count;
    logic [30:0]  multiplicand;
    logic [15:0]  multiplier;
    logic [15:0]  magnitude;
    logic [49:0]  saturate_source;
    logic [1:0]   merge_carry_i;
    logic [1:0]   merge_carry_q;
    logic [2:0]   merge_total_i;
    logic [2:0]   merge_total_q;
    logic         merge_step;
    logic         shift_step;
    logic         bin_end;

    function automatic logic [15:0] saturated_magnitude(input logic [49:0] value);
        logic [15:0] low;
        low = value[15:0];
        if (value[49:15] != {35{value[49]}}) begin
            return value[49] ? 16'h8000 : 16'h7FFF;
        end
        return low[15] ? 16'd0 - low : low;
    endfunction

    assign saturate_source = (power_state == POWER_SHIFT) ? sum_i : sum_q;
    assign magnitude       = saturated_magnitude(saturate_source);
    assign merge_step      = power_state == POWER_MERGE;
    assign shift_step      = power_state == POWER_SHIFT && shift_count != 6'd0;
    assign bin_end         = stage_valid[STAGES-1] && stage_last[STAGES-1];
    assign take_partners   = merge_enable && merge_split;

    // Own serial totals, without the partners, so that no loop runs
    // through the lanes
    assign low_i = sum_i[0] ^ sum_carry_i[0] ^ merge_carry_i[0];
    assign low_q = sum_q[0] ^ sum_carry_q[0] ^ merge_carry_q[0];

    assign merge_total_i = 3'(sum_i[0]) + 3'(sum_carry_i[0]) + 3'(merge_carry_i)
                         + (take_partners ? 3'(partner_i[0]) + 3'(partner_i[1]) : 3'd0);
    assign merge_total_q = 3'(sum_q[0]) + 3'(sum_carry_q[0]) + 3'(merge_carry_q)
                         + (take_partners ? 3'(partner_q[0]) + 3'(partner_q[1]) : 3'd0);

    // Bin sums
    always_ff @(posedge clk) begin
        if (bin_end) begin
            sum_i       <= next_i;
            sum_q       <= next_q;
            sum_carry_i <= next_carry_i;
            sum_carry_q <= next_carry_q;
        end else if (merge_step) begin
            sum_i       <= {merge_total_i[0], sum_i[49:1]};
            sum_q       <= {merge_total_q[0], sum_q[49:1]};
            sum_carry_i <= sum_carry_i >> 1;
            sum_carry_q <= sum_carry_q >> 1;
        end else if (shift_step) begin
            sum_i <= {sum_i[49], sum_i[49:1]};
            sum_q <= {sum_q[49], sum_q[49:1]};
        end
    end

    always_ff @(posedge clk) begin
        if (merge_step) begin
            merge_carry_i <= merge_total_i[2:1];
            merge_carry_q <= merge_total_q[2:1];
        end else begin
            merge_carry_i <= 2'd0;
            merge_carry_q <= 2'd0;
        end
    end

    // Squares
    always_ff @(posedge clk) begin
        if (power_state == POWER_SHIFT && shift_count == 6'd0) begin
            multiplicand <= {15'd0, magnitude};
            multiplier   <= magnitude;
            power        <= 32'd0;
        end else if (power_state == POWER_SQUARE_I || power_state == POWER_SQUARE_Q) begin
            if (power_state == POWER_SQUARE_I && bit_count == 4'd15) begin
                multiplicand <= {15'd0, magnitude};
                multiplier   <= magnitude;
            end else begin
                multiplicand <= multiplicand << 1;
                multiplier   <= multiplier >> 1;
            end
            if (multiplier[0]) begin
                power <= power + {1'b0, multiplicand};
            end
        end
    end

    // Sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_state   <= POWER_IDLE;
            shift_count   <= 6'd0;
            bit_count     <= 4'd0;
            merge_split   <= 1'b0;
            power_request <= 1'b0;
        end else if (abort) begin
            power_state   <= POWER_IDLE;
            power_request <= 1'b0;
        end else begin
            if (power_grant) begin
                power_request <= 1'b0;
            end

            case (power_state)
                POWER_IDLE : begin
                    if (bin_end) begin
                        shift_count <= MERGE_BITS - 6'd1;
                        merge_split <= stage_split[STAGES-1];
                        power_state <= POWER_MERGE;
                    end
                end

                // After the split pass only the lane given the partners'
                // totals goes on
                POWER_MERGE : begin
                    if (shift_count == 6'd0) begin
                        shift_count <= power_shift;
                        power_state <= (merge_enable || !merge_split) ? POWER_SHIFT : POWER_IDLE;
                    end else begin
                        shift_count <= shift_count - 6'd1;
                    end
                end

                POWER_SHIFT : begin
                    if (shift_count == 6'd0) begin
                        bit_count   <= 4'd0;
                        power_state <= POWER_SQUARE_I;
                    end else begin
                        shift_count <= shift_count - 6'd1;
                    end
                end

                POWER_SQUARE_I : begin
                    bit_count <= bit_count + 4'd1;
                    if (bit_count == 4'd15) begin
                        power_state <= POWER_SQUARE_Q;
                    end
                end

                POWER_SQUARE_Q : begin
                    bit_count <= bit_count + 4'd1;
                    if (bit_count == 4'd15) begin
                        power_request <= 1'b1;
                        power_state   <= POWER_IDLE;
                    end
                end

                default : begin
                    power_state <= POWER_IDLE;
                end
            endcase
        end
    end

endmodule
