// ----------------------------------------------------------------------------
// delay_lane.sv : complex multiply-accumulate lane with serial power
// ----------------------------------------------------------------------------
module delay_lane #(
    parameter int INDEX = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        abort,
    input  logic [5:0]  power_shift,

    // Tags of the address stage (edge 1)
    input  logic        address_valid,
    input  logic        address_first,
    input  logic        address_split,
    input  logic [7:0]  address_base,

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
        .advance       (address_valid),
        .restart       (address_first),
        .step          (address_split ? 8'd255 : address_base + 8'(INDEX)),
        .start_phase   (address_split ? SPLIT_PHASE : 10'd0),
        .cosine        (twiddle_cosine),
        .sine          (twiddle_sine),
        .sum           (twiddle_sum)
    );

    // ========================================================================
    // Tags
    // ========================================================================
    // Stages after the operand register: 0 pre-add, 1 real products, 2
    // complex product, 3 low accumulator half
    localparam int STAGES = 4;

    logic              operand_first;
    logic              operand_last;
    logic              operand_split;
    logic [STAGES-1:0] stage_valid;
    logic [STAGES-1:0] stage_first;
    logic [STAGES-1:0] stage_last;
    logic [STAGES-1:0] stage_split;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_first <= 1'b0;
            operand_last  <= 1'b0;
            operand_split <= 1'b0;
            stage_valid   <= '0;
            stage_first   <= '0;
            stage_last    <= '0;
            stage_split   <= '0;
        end else begin
            operand_valid <= select_valid && !abort;
            operand_first <= select_first;
            operand_last  <= select_last;
            operand_split <= select_split;
            stage_valid   <= {stage_valid[STAGES-2:0], operand_valid} & {STAGES{!abort}};
            stage_first   <= {stage_first[STAGES-2:0], operand_first};
            stage_last    <= {stage_last[STAGES-2:0], operand_last};
            stage_split   <= {stage_split[STAGES-2:0], operand_split};
        end
    end

    // ========================================================================
    // Operand register (edge 4)
    // ========================================================================
    logic [47:0] operand;

    always_ff @(posedge clk) begin
        if (select_valid) begin
            operand <= select_split ? own_word : select_word;
        end
    end

    // ========================================================================
    // Pre-add (edge 5)
    // ========================================================================
    // AI = ac - bd and AQ = (a + b)(c + d) - ac - bd, with a, b the word's I
    // and Q and c, d the twiddle's cos and sin.
    logic signed [24:0] operand_i;
    logic signed [24:0] operand_q;
    logic signed [24:0] operand_sum;

    always_ff @(posedge clk) begin
        operand_i   <= 25'(signed'(operand[47:24]));
        operand_q   <= 25'(signed'(operand[23:0]));
        operand_sum <= 25'(signed'(operand[47:24])) + 25'(signed'(operand[23:0]));
    end

    // ========================================================================
    // Real products (edge 6)
    // ========================================================================
    // Each product is one registered stage only when synthesis recodes the
    // multipliers (Yosys synth -booth). The products are kept modulo 2^40,
    // which holds AI and AQ exactly.
    logic signed [39:0] product_ac;
    logic signed [39:0] product_bd;
    logic signed [39:0] product_sum;

    always_ff @(posedge clk) begin
        product_ac  <= 40'(operand_i * twiddle_cosine);
        product_bd  <= 40'(operand_q * twiddle_sine);
        product_sum <= 40'(operand_sum * twiddle_sum);
    end

    // ========================================================================
    // Complex product (edge 7)
    // ========================================================================
    logic [39:0] product_i;
    logic [39:0] product_q;

    always_ff @(posedge clk) begin
        product_i <= product_ac - product_bd;
        product_q <= product_sum - product_ac - product_bd;
    end

    // ========================================================================
    // Accumulators (edges 8 and 9)
    // ========================================================================
    // The 50-bit sums are added in two 25-bit halves on successive edges,
    // the high half one product behind with the low half's carry.
    logic [25:0] low_sum_i;
    logic [25:0] low_sum_q;
    logic [24:0] accumulator_low_i;
    logic [24:0] accumulator_low_q;
    logic        carry_i;
    logic        carry_q;
    logic [14:0] product_high_i;
    logic [14:0] product_high_q;
    logic [24:0] high_sum_i;
    logic [24:0] high_sum_q;
    logic [24:0] accumulator_high_i;
    logic [24:0] accumulator_high_q;

    assign low_sum_i = (stage_first[2] ? 26'd0 : {1'b0, accumulator_low_i}) + {1'b0, product_i[24:0]};
    assign low_sum_q = (stage_first[2] ? 26'd0 : {1'b0, accumulator_low_q}) + {1'b0, product_q[24:0]};

    always_ff @(posedge clk) begin
        if (stage_valid[2]) begin
            accumulator_low_i <= low_sum_i[24:0];
            accumulator_low_q <= low_sum_q[24:0];
            carry_i           <= low_sum_i[25];
            carry_q           <= low_sum_q[25];
            product_high_i    <= product_i[39:25];
            product_high_q    <= product_q[39:25];
        end
    end

    assign high_sum_i = (stage_first[3] ? 25'd0 : accumulator_high_i)
                      + 25'(signed'(product_high_i)) + 25'(carry_i);
    assign high_sum_q = (stage_first[3] ? 25'd0 : accumulator_high_q)
                      + 25'(signed'(product_high_q)) + 25'(carry_q);

    always_ff @(posedge clk) begin
        if (stage_valid[3]) begin
            accumulator_high_i <= high_sum_i;
            accumulator_high_q <= high_sum_q;
        end
    end

    // ========================================================================
    // Serial power
    // ========================================================================
    // The bin sum is copied to sum_i and sum_q at the end of its pass, low
    // half first. They are shifted right one bit a cycle for power_shift
    // cycles, then each part is saturated and squared by shift and add over
    // 16 cycles. After the split pass every lane first shifts its partial
    // sum out for 50 cycles, and lane 0 takes in the bit-serial total.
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
    assign low_i           = sum_i[0];
    assign low_q           = sum_q[0];
    assign merge_step      = power_state == POWER_MERGE;
    assign bin_end         = stage_valid[3] && stage_last[3];

    assign merge_total_i = 3'(sum_i[0]) + 3'(partner_i[0]) + 3'(partner_i[1]) + 3'(merge_carry_i);
    assign merge_total_q = 3'(sum_q[0]) + 3'(partner_q[0]) + 3'(partner_q[1]) + 3'(merge_carry_q);

    // Bin sums
    always_ff @(posedge clk) begin
        if (stage_valid[2] && stage_last[2]) begin
            sum_i[24:0] <= low_sum_i[24:0];
            sum_q[24:0] <= low_sum_q[24:0];
        end else if (merge_step || (power_state == POWER_SHIFT && shift_count != 6'd0)) begin
            sum_i[24:0] <= sum_i[25:1];
            sum_q[24:0] <= sum_q[25:1];
        end

        if (bin_end) begin
            sum_i[49:25] <= high_sum_i;
            sum_q[49:25] <= high_sum_q;
        end else if (merge_step && merge_enable) begin
            sum_i[49:25] <= {merge_total_i[0], sum_i[49:26]};
            sum_q[49:25] <= {merge_total_q[0], sum_q[49:26]};
        end else if (merge_step || (power_state == POWER_SHIFT && shift_count != 6'd0)) begin
            sum_i[49:25] <= {sum_i[49], sum_i[49:26]};
            sum_q[49:25] <= {sum_q[49], sum_q[49:26]};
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
                        if (stage_split[3]) begin
                            shift_count <= MERGE_BITS - 6'd1;
                            power_state <= POWER_MERGE;
                        end else begin
                            shift_count <= power_shift;
                            power_state <= POWER_SHIFT;
                        end
                    end
                end

                // Only the lane given the partners' bits goes on
                POWER_MERGE : begin
                    if (shift_count == 6'd0) begin
                        shift_count <= power_shift;
                        power_state <= merge_enable ? POWER_SHIFT : POWER_IDLE;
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
