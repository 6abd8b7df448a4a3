// ----------------------------------------------------------------------------
// stitch_predictor.sv : hop stitch step by two-tap linear prediction
// ----------------------------------------------------------------------------
// Forms the statistics of specification 4.5 step 1 from the stripped pilots
// of the estimate pass, and on solve the stitch step of step 3 as the vector
// (step_i, step_q), which the equalizer turns into an angle.
//
// Each pilot of the estimate pass is held for two cycles (pilot_step 0 and
// 1). In each it takes one complex product z_b * conj(z_a) with z_b the
// pilot and z_a an earlier pilot; in step 0 it also takes its power:
//
//   m = 0       step 0: near cross  z_0 * conj(z'_11)   step 1: far cross z_0 * conj(z'_10)
//   m = 1       step 0: lag         z_1 * conj(z_0)     step 1: far cross z_1 * conj(z'_11)
//   m = 2 to 11 step 0: lag         z_m * conj(z_m-1)   step 1: far       z_m * conj(z_m-2)
//
// with z'_10 and z'_11 the pilots of the same symbol in the hop before. The
// cross products are taken only after hop 0.
module stitch_predictor (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               abort,
    input  logic               clear,
    input  logic               first_hop,
    input  logic               pilot_valid,
    input  logic               pilot_step,
    input  logic               pilot_late,
    input  logic [3:0]         pilot_symbol,
    input  logic [3:0]         pilot_m,
    input  logic signed [17:0] pilot_i,
    input  logic signed [17:0] pilot_q,
    output logic               busy,
    input  logic               solve_start,
    output logic               solved,
    output logic signed [39:0] step_i,
    output logic signed [39:0] step_q
);

    localparam int LOADING = 10;

    // ========================================================================
    // Pilot history
    // ========================================================================
    // The two previous pilots of each symbol of a pair (lane 0 the first
    // symbol, lane 1 the second), and pilots 10 and 11 of every pilot symbol
    // of the hop, which the next hop's cross products take.
    typedef struct packed {
        logic signed [17:0] i;
        logic signed [17:0] q;
    } pilot_t;

    pilot_t pilot;
    pilot_t back_1 [2];
    pilot_t back_2 [2];
    pilot_t edge_10 [8];
    pilot_t edge_11 [8];
    logic [2:0] slot;

    assign pilot = '{i: pilot_i, q: pilot_q};

    // One slot for each pilot symbol, PRS 3, 10, 5, 12, 6, 13, 8, 9 and CRS
    // 0, 7, 4, 11
    always_comb begin
        case (pilot_symbol)
            4'd0, 4'd3:  slot = 3'd0;
            4'd7, 4'd10: slot = 3'd1;
            4'd4, 4'd5:  slot = 3'd2;
            4'd11, 4'd12: slot = 3'd3;
            4'd6:        slot = 3'd4;
            4'd13:       slot = 3'd5;
            4'd8:        slot = 3'd6;
            default:     slot = 3'd7;
        endcase
    end

    always_ff @(posedge clk) begin
        if (pilot_valid && pilot_step) begin
            back_1[pilot_late] <= pilot;
            back_2[pilot_late] <= back_1[pilot_late];
            if (pilot_m == 4'd10) begin
                edge_10[slot] <= pilot;
            end
            if (pilot_m == 4'd11) begin
                edge_11[slot] <= pilot;
            end
        end
    end

    // ========================================================================
    // Products
    // ========================================================================
    // z_b * conj(z_a) with z_b = p + jq and z_a = r + js takes three real
    // products, k1 = r (p + q), k2 = p (r + s) and k3 = q (r - s), with
    // Re = k1 - k3 and Im = k1 - k2. Multipliers 3 and 4 square p and q.
    // Multiplier 0 also takes the products of the solve.
    typedef enum logic [1:0] {
        LAG        = 2'd0,
        FAR        = 2'd1,
        NEAR_CROSS = 2'd2,
        FAR_CROSS  = 2'd3
    } target_t;

    typedef struct packed {
        logic       valid;
        target_t    target;
        logic       doubled;
        logic       power;
        logic       inner;
        logic       outer_double;
        logic       solving;
        logic [2:0] solve_target;
        logic       solve_negative;
        logic       solve_double;
    } operation_t;

    localparam int MULTIPLIERS = 5;

    pilot_t             other;
    logic               product_valid;
    target_t            product_target;
    logic signed [17:0] next_x [MULTIPLIERS];
    logic signed [18:0] next_w [MULTIPLIERS];
    operation_t         next_operation;

    logic signed [17:0] operand_x [MULTIPLIERS];
    logic signed [18:0] operand_w [MULTIPLIERS];
    logic signed [26:0] partial_low  [MULTIPLIERS];
    logic signed [27:0] partial_high [MULTIPLIERS];
    logic signed [36:0] product [MULTIPLIERS];
    operation_t         operation [3];

    // Solve products
    logic               solve_issue;
    logic signed [17:0] solve_x;
    logic signed [18:0] solve_w;
    logic [2:0]         solve_target;
    logic               solve_negative;
    logic               solve_double;

    always_comb begin
        if (!pilot_step) begin
            other          = (pilot_m == 4'd0) ? edge_11[slot] : back_1[pilot_late];
            product_target = (pilot_m == 4'd0) ? NEAR_CROSS : LAG;
            product_valid  = (pilot_m != 4'd0) || !first_hop;
        end else begin
            other          = (pilot_m == 4'd0) ? edge_10[slot] : (pilot_m == 4'd1) ? edge_11[slot] : back_2[pilot_late];
            product_target = (pilot_m <= 4'd1) ? FAR_CROSS : FAR;
            product_valid  = (pilot_m > 4'd1) || !first_hop;
        end

        next_x[0] = other.i;
        next_w[0] = 19'(pilot.i) + 19'(pilot.q);
        next_x[1] = pilot.i;
        next_w[1] = 19'(other.i) + 19'(other.q);
        next_x[2] = pilot.q;
        next_w[2] = 19'(other.i) - 19'(other.q);
        next_x[3] = pilot.i;
        next_w[3] = 19'(pilot.i);
        next_x[4] = pilot.q;
        next_w[4] = 19'(pilot.q);

        next_operation                = '0;
        next_operation.valid          = pilot_valid && product_valid;
        next_operation.target         = product_target;
        next_operation.doubled         = (product_target == FAR)
                                      || ((product_target == LAG) && (pilot_m != 4'd1) && (pilot_m != 4'd11));
        next_operation.power          = pilot_valid && !pilot_step;
        next_operation.inner          = (pilot_m >= 4'd1) && (pilot_m <= 4'd10);
        next_operation.outer_double   = (pilot_m >= 4'd2) && (pilot_m <= 4'd9);

        if (solve_issue) begin
            next_x[0]                     = solve_x;
            next_w[0]                     = solve_w;
            next_operation                = '0;
            next_operation.solving        = 1'b1;
            next_operation.solve_target   = solve_target;
            next_operation.solve_negative = solve_negative;
            next_operation.solve_double   = solve_double;
        end
    end

    // Multipliers split at bit 9 of the 19-bit factor
    always_ff @(posedge clk) begin
        for (int j = 0; j < MULTIPLIERS; j++) begin
            operand_x[j]    <= next_x[j];
            operand_w[j]    <= next_w[j];
            partial_low[j]  <= operand_x[j] * signed'({1'b0, operand_w[j][8:0]});
            partial_high[j] <= operand_x[j] * signed'(operand_w[j][18:9]);
            product[j]      <= 37'(partial_low[j]) + 37'({partial_high[j], 9'd0});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operation <= '{default: operation_t'('0)};
        end else if (abort) begin
            operation <= '{default: operation_t'('0)};
        end else begin
            operation[0] <= next_operation;
            operation[1] <= operation[0];
            operation[2] <= operation[1];
        end
    end

    assign busy = operation[0].valid || operation[1].valid || operation[2].valid
               || operation[0].power || operation[1].power || operation[2].power;

    // ========================================================================
    // Statistics
    // ========================================================================
    // Per hop, below 2^40 in magnitude: the inner power sum, the outer power
    // sum, the lag sum (2D less the edge products), twice the far sum, and
    // the near and far cross sums. On solve the first six become the sums of
    // this hop and the one before, in place, and the hop's own are kept.
    logic signed [43:0] inner;
    logic signed [43:0] outer;
    logic signed [43:0] lag_i;
    logic signed [43:0] lag_q;
    logic signed [43:0] far_i;
    logic signed [43:0] far_q;
    logic signed [43:0] near_cross_i;
    logic signed [43:0] near_cross_q;
    logic signed [43:0] far_cross_i;
    logic signed [43:0] far_cross_q;
    logic signed [43:0] previous_hop [6];

    logic signed [36:0] product_re;
    logic signed [36:0] product_im;
    logic signed [43:0] term_re;
    logic signed [43:0] term_im;
    logic signed [43:0] power;
    logic signed [43:0] solve_term;

    assign product_re = product[0] - product[2];
    assign product_im = product[0] - product[1];
    assign term_re    = operation[2].doubled ? 44'(signed'({product_re, 1'b0})) : 44'(product_re);
    assign term_im    = operation[2].doubled ? 44'(signed'({product_im, 1'b0})) : 44'(product_im);
    assign power      = 44'(product[3]) + 44'(product[4]);
    assign solve_term = operation[2].solve_double ? 44'(signed'({product[0], 1'b0})) : 44'(product[0]);

    // ========================================================================
    // Solve
    // ========================================================================
    // The sums are normalized where the multiplier takes them: every value of
    // a group is shifted right by the group's excess, so that the largest
    // magnitude fits 18 bits, and the loaded inner and outer sums fit 19.
    typedef enum logic [2:0] {
        IDLE    = 3'd0,
        SHIFT   = 3'd1,
        MOMENTS = 3'd2,
        DRAIN   = 3'd3,
        SHIFT_2 = 3'd4,
        STEP    = 3'd5,
        DRAIN_2 = 3'd6,
        DONE    = 3'd7
    } phase_t;

    // Solve sums: 0 to 3 the coefficient vector times the determinant
    // (near I, near Q, far I, far Q), 4 and 5 the step
    localparam logic [2:0] NEAR_I = 3'd0;
    localparam logic [2:0] NEAR_Q = 3'd1;
    localparam logic [2:0] FAR_I  = 3'd2;
    localparam logic [2:0] FAR_Q  = 3'd3;
    localparam logic [2:0] STEP_I = 3'd4;
    localparam logic [2:0] STEP_Q = 3'd5;

    phase_t             phase;
    logic [4:0]         count;
    logic [5:0]         moment_shift;
    logic [5:0]         cross_shift;
    logic [5:0]         coefficient_shift;
    logic signed [39:0] coefficient [4];

    assign solved = (phase == DONE);

    // Bit length less 17 of the largest magnitude, at least 0
    function automatic logic [5:0] excess(logic [43:0] magnitudes);
        logic [5:0] length;
        length = '0;
        for (int bit_index = 0; bit_index < 44; bit_index++) begin
            if (magnitudes[bit_index]) begin
                length = 6'(bit_index + 1);
            end
        end
        return (length > 6'd17) ? length - 6'd17 : 6'd0;
    endfunction

    function automatic logic [43:0] magnitude(logic signed [43:0] value);
        return value ^ {44{value[43]}};
    endfunction

    // The near cross sum counts twice, its pair once for each direction of
    // prediction
    logic signed [43:0] near_cross_twice_i;
    logic signed [43:0] near_cross_twice_q;
    logic [43:0]        moment_magnitudes;
    logic [43:0]        cross_magnitudes;
    logic [43:0]        coefficient_magnitudes;

    assign near_cross_twice_i = 44'(signed'({near_cross_i, 1'b0}));
    assign near_cross_twice_q = 44'(signed'({near_cross_q, 1'b0}));
    assign moment_magnitudes  = magnitude(inner) | magnitude(outer) | magnitude(lag_i) | magnitude(lag_q)
                              | magnitude(far_i) | magnitude(far_q);
    assign cross_magnitudes   = magnitude(near_cross_twice_i) | magnitude(near_cross_twice_q)
                              | magnitude(far_cross_i) | magnitude(far_cross_q);
    assign coefficient_magnitudes = magnitude(44'(coefficient[0])) | magnitude(44'(coefficient[1]))
                                  | magnitude(44'(coefficient[2])) | magnitude(44'(coefficient[3]));

    // Products of the solve, one a cycle: the coefficients from the moments,
    // then the step from the coefficients and the cross sums
    typedef enum logic [3:0] {
        X_LAG_I  = 4'd0,
        X_LAG_Q  = 4'd1,
        X_FAR_I  = 4'd2,
        X_FAR_Q  = 4'd3,
        X_NEAR_I = 4'd4,
        X_NEAR_Q = 4'd5,
        X_FAR_CI = 4'd6,
        X_FAR_CQ = 4'd7
    } x_source_t;

    typedef enum logic [3:0] {
        W_OUTER   = 4'd0,
        W_INNER   = 4'd1,
        W_LAG_I   = 4'd2,
        W_LAG_Q   = 4'd3,
        W_FAR_I   = 4'd4,
        W_FAR_Q   = 4'd5,
        W_CROSS_I = 4'd6,
        W_CROSS_Q = 4'd7,
        W_CFAR_I  = 4'd8,
        W_CFAR_Q  = 4'd9
    } w_source_t;

    // An operation is chosen in one cycle and its operands are selected,
    // shifted and loaded in the next
    typedef struct packed {
        logic       valid;
        x_source_t  x_source;
        w_source_t  w_source;
        logic [5:0] x_shift;
        logic [5:0] w_shift;
        logic       load;
        logic [2:0] target;
        logic       negative;
        logic       doubled;
    } solve_operation_t;

    x_source_t          x_source;
    w_source_t          w_source;
    logic [2:0]         chosen_target;
    logic               chosen_negative;
    logic               chosen_double;
    solve_operation_t   chosen;
    solve_operation_t   solve_operation;
    logic signed [43:0] x_value;
    logic signed [43:0] w_value;
    logic signed [43:0] x_shifted;
    logic signed [43:0] w_shifted;

    always_comb begin
        logic [5:0] index;
        x_source        = X_LAG_I;
        w_source        = W_OUTER;
        chosen_target   = NEAR_I;
        chosen_negative = 1'b0;
        chosen_double   = 1'b0;
        index           = (phase == STEP) ? 6'(count) + 6'd11 : 6'(count);
        case (index)
            6'd0:  begin x_source = X_LAG_I;  w_source = W_OUTER;   chosen_target = NEAR_I; end
            6'd1:  begin x_source = X_LAG_I;  w_source = W_FAR_I;   chosen_target = NEAR_I; chosen_negative = 1'b1; end
            6'd2:  begin x_source = X_LAG_Q;  w_source = W_FAR_Q;   chosen_target = NEAR_I; chosen_negative = 1'b1; end
            6'd3:  begin x_source = X_LAG_Q;  w_source = W_OUTER;   chosen_target = NEAR_Q; end
            6'd4:  begin x_source = X_LAG_I;  w_source = W_FAR_Q;   chosen_target = NEAR_Q; chosen_negative = 1'b1; end
            6'd5:  begin x_source = X_LAG_Q;  w_source = W_FAR_I;   chosen_target = NEAR_Q; end
            6'd6:  begin x_source = X_FAR_I;  w_source = W_INNER;   chosen_target = FAR_I; end
            6'd7:  begin x_source = X_LAG_I;  w_source = W_LAG_I;   chosen_target = FAR_I; chosen_negative = 1'b1; end
            6'd8:  begin x_source = X_LAG_Q;  w_source = W_LAG_Q;   chosen_target = FAR_I; end
            6'd9:  begin x_source = X_FAR_Q;  w_source = W_INNER;   chosen_target = FAR_Q; end
            6'd10: begin x_source = X_LAG_I;  w_source = W_LAG_Q;   chosen_target = FAR_Q; chosen_negative = 1'b1;
                         chosen_double = 1'b1; end
            6'd11: begin x_source = X_NEAR_I; w_source = W_CROSS_I; chosen_target = STEP_I; end
            6'd12: begin x_source = X_NEAR_Q; w_source = W_CROSS_Q; chosen_target = STEP_I; end
            6'd13: begin x_source = X_FAR_CI; w_source = W_CFAR_I;  chosen_target = STEP_I; end
            6'd14: begin x_source = X_FAR_CQ; w_source = W_CFAR_Q;  chosen_target = STEP_I; end
            6'd15: begin x_source = X_NEAR_I; w_source = W_CROSS_Q; chosen_target = STEP_Q; end
            6'd16: begin x_source = X_NEAR_Q; w_source = W_CROSS_I; chosen_target = STEP_Q; chosen_negative = 1'b1; end
            6'd17: begin x_source = X_FAR_CI; w_source = W_CFAR_Q;  chosen_target = STEP_Q; end
            default: begin x_source = X_FAR_CQ; w_source = W_CFAR_I; chosen_target = STEP_Q; chosen_negative = 1'b1; end
        endcase

        chosen.valid    = (phase == MOMENTS) || (phase == STEP);
        chosen.x_source = x_source;
        chosen.w_source = w_source;
        chosen.x_shift  = (phase == STEP) ? coefficient_shift : moment_shift;
        chosen.w_shift  = (phase == STEP) ? cross_shift : moment_shift;
        // Diagonal loading of the normal equations
        chosen.load     = (w_source == W_OUTER) || (w_source == W_INNER);
        chosen.target   = chosen_target;
        chosen.negative = chosen_negative;
        chosen.doubled  = chosen_double;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            solve_operation <= '0;
        end else if (abort || clear) begin
            solve_operation <= '0;
        end else begin
            solve_operation <= chosen;
        end
    end

    always_comb begin
        case (solve_operation.x_source)
            X_LAG_I:  x_value = lag_i;
            X_LAG_Q:  x_value = lag_q;
            X_FAR_I:  x_value = far_i;
            X_FAR_Q:  x_value = far_q;
            X_NEAR_I: x_value = 44'(coefficient[0]);
            X_NEAR_Q: x_value = 44'(coefficient[1]);
            X_FAR_CI: x_value = 44'(coefficient[2]);
            default:  x_value = 44'(coefficient[3]);
        endcase
        case (solve_operation.w_source)
            W_OUTER:   w_value = outer;
            W_INNER:   w_value = inner;
            W_LAG_I:   w_value = lag_i;
            W_LAG_Q:   w_value = lag_q;
            W_FAR_I:   w_value = far_i;
            W_FAR_Q:   w_value = far_q;
            W_CROSS_I: w_value = near_cross_twice_i;
            W_CROSS_Q: w_value = near_cross_twice_q;
            W_CFAR_I:  w_value = far_cross_i;
            default:   w_value = far_cross_q;
        endcase

        x_shifted = x_value >>> solve_operation.x_shift;
        w_shifted = w_value >>> solve_operation.w_shift;
        if (solve_operation.load) begin
            w_shifted = w_shifted + (w_shifted >>> LOADING);
        end
        solve_x        = x_shifted[17:0];
        solve_w        = w_shifted[18:0];
        solve_target   = solve_operation.target;
        solve_negative = solve_operation.negative;
        solve_double   = solve_operation.doubled;
    end

    assign solve_issue = solve_operation.valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase             <= IDLE;
            count             <= '0;
            moment_shift      <= '0;
            cross_shift       <= '0;
            coefficient_shift <= '0;
        end else if (abort || clear) begin
            phase <= IDLE;
            count <= '0;
        end else begin
            case (phase)
                IDLE: begin
                    count <= '0;
                    if (solve_start) begin
                        phase <= first_hop ? DONE : SHIFT;
                    end
                end
                SHIFT: begin
                    moment_shift <= excess(moment_magnitudes);
                    cross_shift  <= excess(cross_magnitudes);
                    phase        <= MOMENTS;
                end
                MOMENTS: begin
                    count <= (count == 5'd10) ? 5'd0 : count + 5'd1;
                    if (count == 5'd10) begin
                        phase <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (!solve_operation.valid && !operation[0].solving && !operation[1].solving
                        && !operation[2].solving) begin
                        phase <= SHIFT_2;
                    end
                end
                SHIFT_2: begin
                    coefficient_shift <= excess(coefficient_magnitudes);
                    phase             <= STEP;
                end
                STEP: begin
                    count <= count + 5'd1;
                    if (count == 5'd7) begin
                        phase <= DRAIN_2;
                    end
                end
                DRAIN_2: begin
                    if (!solve_operation.valid && !operation[0].solving && !operation[1].solving
                        && !operation[2].solving) begin
                        phase <= DONE;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Statistics, and on solve the sums of two hops in place
    always_ff @(posedge clk) begin
        if (clear) begin
            inner        <= '0;
            outer        <= '0;
            lag_i        <= '0;
            lag_q        <= '0;
            far_i        <= '0;
            far_q        <= '0;
            near_cross_i <= '0;
            near_cross_q <= '0;
            far_cross_i  <= '0;
            far_cross_q  <= '0;
        end else if (phase == IDLE) begin
            if (solve_start) begin
                previous_hop <= '{inner, outer, lag_i, lag_q, far_i, far_q};
                if (!first_hop) begin
                    inner <= inner + previous_hop[0];
                    outer <= outer + previous_hop[1];
                    lag_i <= lag_i + previous_hop[2];
                    lag_q <= lag_q + previous_hop[3];
                    far_i <= far_i + previous_hop[4];
                    far_q <= far_q + previous_hop[5];
                end
            end else begin
                if (operation[2].power) begin
                    if (operation[2].inner) begin
                        inner <= inner + 44'(signed'({power, 1'b0}));
                    end
                    outer <= outer + (operation[2].outer_double ? 44'(signed'({power, 1'b0})) : power);
                end
                if (operation[2].valid) begin
                    case (operation[2].target)
                        LAG: begin
                            lag_i <= lag_i + term_re;
                            lag_q <= lag_q + term_im;
                        end
                        FAR: begin
                            far_i <= far_i + term_re;
                            far_q <= far_q + term_im;
                        end
                        NEAR_CROSS: begin
                            near_cross_i <= near_cross_i + term_re;
                            near_cross_q <= near_cross_q + term_im;
                        end
                        default: begin
                            far_cross_i <= far_cross_i + term_re;
                            far_cross_q <= far_cross_q + term_im;
                        end
                    endcase
                end
            end
        end
    end

    // Coefficients and step
    always_ff @(posedge clk) begin
        if (phase == SHIFT) begin
            coefficient <= '{default: '0};
            step_i      <= '0;
            step_q      <= '0;
        end else if (operation[2].solving) begin
            if (operation[2].solve_target == STEP_I) begin
                step_i <= operation[2].solve_negative ? step_i - 40'(solve_term) : step_i + 40'(solve_term);
            end else if (operation[2].solve_target == STEP_Q) begin
                step_q <= operation[2].solve_negative ? step_q - 40'(solve_term) : step_q + 40'(solve_term);
            end else begin
                coefficient[operation[2].solve_target[1:0]] <=
                    operation[2].solve_negative ? coefficient[operation[2].solve_target[1:0]] - 40'(solve_term)
                                                : coefficient[operation[2].solve_target[1:0]] + 40'(solve_term);
            end
        end
    end

endmodule
