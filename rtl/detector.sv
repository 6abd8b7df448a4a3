// ----------------------------------------------------------------------------
// detector.sv : noise floor, first path and sub-bin fraction
// ----------------------------------------------------------------------------
module detector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        abort,
    input  logic        start,
    output logic        done,
    input  logic [7:0]  threshold,
    output logic        detected,
    output logic [7:0]  path_bin,
    output logic [7:0]  fraction,
    output logic [31:0] peak,
    output logic [31:0] noise,
    output logic        prof_rd_en,
    output logic [7:0]  prof_rd_addr,
    input  logic [31:0] prof_rd_data,
    input  logic        host_rd_req,
    input  logic [7:0]  host_rd_addr,
    output logic        host_rd_ack,
    output logic [31:0] host_rd_data
);

    typedef enum logic [3:0] {
        IDLE,
        SUM,
        NOISE,
        SCALE,
        LEVEL,
        FLOOR,
        SEARCH,
        DIFFERENCE,
        MAGNITUDE,
        DIVIDE,
        FINISH
    } state_t;

    state_t state;

    // ========================================================================
    // Clock gate
    // ========================================================================
    logic gated_clk;
    logic busy;
    logic wake;

    assign wake = start | abort | host_rd_req | busy;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (wake),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // ========================================================================
    // Profile reads
    // ========================================================================
    // prof_rd_en and prof_rd_addr come straight from these registers, and the
    // word is in the bank's output register two edges later
    logic       read_host;
    logic       arrive_valid_1;
    logic       arrive_host_1;
    logic       arrive_valid_2;
    logic       arrive_host_2;
    logic       host_pending;
    logic [7:0] host_address;
    logic       host_issue;
    logic       launch;
    logic       stream_start;
    logic       stream_stop;
    logic        sample_valid;
    logic [7:0]  sample_bin;
    logic [31:0] sample_power;

    assign launch     = (state == IDLE) && start;
    assign host_issue = (state == IDLE) && host_pending && !start;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            prof_rd_en <= 1'b0;
            read_host  <= 1'b0;
        end else if (abort) begin
            prof_rd_en <= 1'b0;
        end else if (launch || stream_start) begin
            prof_rd_en <= 1'b1;
            read_host  <= 1'b0;
        end else if (host_issue) begin
            prof_rd_en <= 1'b1;
            read_host  <= 1'b1;
        end else if (read_host || stream_stop || (prof_rd_addr == 8'd255)) begin
            prof_rd_en <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (launch || stream_start) begin
            prof_rd_addr <= '0;
        end else if (host_issue) begin
            prof_rd_addr <= host_address;
        end else if (prof_rd_en) begin
            prof_rd_addr <= prof_rd_addr + 8'd1;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            arrive_valid_1 <= 1'b0;
            arrive_host_1  <= 1'b0;
            arrive_valid_2 <= 1'b0;
            arrive_host_2  <= 1'b0;
        end else begin
            arrive_valid_1 <= prof_rd_en;
            arrive_host_1  <= read_host;
            arrive_valid_2 <= arrive_valid_1;
            arrive_host_2  <= arrive_host_1;
        end
    end

    // Samples are registered at the detector, away from the bank
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= arrive_valid_2 && !arrive_host_2;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (arrive_valid_2 && !arrive_host_2) begin
            sample_power <= prof_rd_data;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (launch || stream_start) begin
            sample_bin <= '0;
        end else if (sample_valid) begin
            sample_bin <= sample_bin + 8'd1;
        end
    end

    // ========================================================================
    // Host reads
    // ========================================================================
    // A request that arrives during a detection waits until the unit is idle
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_pending <= 1'b0;
            host_rd_ack  <= 1'b0;
        end else begin
            host_rd_ack <= arrive_valid_2 && arrive_host_2;
            if (host_rd_req) begin
                host_pending <= 1'b1;
            end else if (host_issue) begin
                host_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (host_rd_req) begin
            host_address <= host_rd_addr;
        end
        if (arrive_valid_2 && arrive_host_2) begin
            host_rd_data <= prof_rd_data;
        end
    end

    // ========================================================================
    // Detection
    // ========================================================================
    // accumulator holds the bin sum, then noise * threshold, then |num| and
    // the remainder of the division. Every add is split into two halves of
    // about 20 bits to keep the carry chains short. The carry out of the low
    // half is held in carry and enters the high half one cycle later, and
    // NOISE and LEVEL fold the last one in.
    logic [39:0] accumulator;
    logic [1:0]  carry;
    logic        phase;
    logic [20:0] sum_low;
    logic [19:0] sum_high;
    logic [21:0] scaled_low;
    logic [19:0] scaled_high;
    logic [19:0] folded_high;
    logic [20:0] difference_low;
    logic [19:0] difference_high;
    logic [20:0] negated_low;
    logic [19:0] negated_high;
    logic [18:0] denominator_low;
    logic [15:0] denominator_high;
    logic [18:0] trial_low;
    logic [17:0] trial_high;
    logic [17:0] trial_part;
    logic [34:0] remainder_twice;
    logic [35:0] level;
    logic [35:0] floor_level;
    logic        below_floor;
    logic        above_level;
    logic        above_center;
    logic        last_bin;
    logic        climbing;
    logic [31:0] minus_power;
    logic [31:0] plus_power;
    logic [32:0] denominator_half;
    logic [2:0]  step;
    logic [7:0]  scale_bits;
    logic [31:0] scale_addend;
    logic        negative;
    logic [6:0]  quotient;

    // Bin sum
    assign sum_low  = {1'b0, accumulator[19:0]} + {1'b0, sample_power[19:0]};
    assign sum_high = accumulator[39:20] + 20'(sample_power[31:20]) + 20'(carry);

    // Shift and add, threshold bits from the top; the carry can reach 2 here
    assign scale_addend = scale_bits[7] ? noise : 32'd0;
    assign scaled_low   = {1'b0, accumulator[19:0], 1'b0} + 22'(scale_addend[19:0]);
    assign scaled_high  = {accumulator[38:20], 1'b0} + {17'd0, carry, 1'b0}
                        + 20'(scale_addend[31:20]);

    assign folded_high = accumulator[39:20] + 20'(carry);

    // num = P(bp + 1) - P(bp - 1) and its magnitude
    assign difference_low  = {1'b0, plus_power[19:0]} - {1'b0, minus_power[19:0]};
    assign difference_high = 20'(plus_power[31:20]) - 20'(minus_power[31:20]) - 20'(carry[0]);
    assign negated_low     = {1'b0, ~accumulator[19:0]} + 21'd1;
    assign negated_high    = ~accumulator[39:20] + 20'(carry[0]);

    // den / 2 = 2 P(bp) - P(bp - 1) - P(bp + 1), low half with a borrow of
    // up to two
    assign denominator_low  = {2'b00, peak[15:0], 1'b0}
                            - {2'b00, minus_power[16:0]} - {2'b00, plus_power[16:0]};
    assign denominator_high = peak[31:16] - 16'(minus_power[31:17]) - 16'(plus_power[31:17])
                            + {{14{denominator_half[18]}}, denominator_half[18:17]};

    // Restoring division step, low half in phase 0 and sign in phase 1
    assign remainder_twice = {accumulator[33:0], 1'b0};
    assign trial_low       = {1'b0, remainder_twice[17:0]} - {1'b0, denominator_half[16:0], 1'b0};
    assign trial_high      = {1'b0, remainder_twice[34:18]} - {2'b00, denominator_half[32:17]}
                           - 18'(carry[0]);

    assign level        = accumulator[39:4];
    assign floor_level  = 36'(peak[31:3]);
    assign below_floor  = level < floor_level;
    assign above_level  = 36'(sample_power) > level;
    assign above_center = sample_power > peak;
    assign last_bin     = sample_bin == 8'd255;

    assign stream_start = (state == LEVEL);
    assign stream_stop  = (state == SEARCH) && sample_valid && climbing && !above_center;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state    <= IDLE;
            done     <= 1'b0;
            detected <= 1'b0;
            climbing <= 1'b0;
            negative <= 1'b0;
            phase    <= 1'b0;
            step     <= '0;
        end else if (abort) begin
            state <= IDLE;
            done  <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state    <= SUM;
                        detected <= 1'b0;
                        climbing <= 1'b0;
                        negative <= 1'b0;
                    end
                end

                SUM: begin
                    if (sample_valid && last_bin) begin
                        state <= NOISE;
                    end
                end

                NOISE: begin
                    state <= SCALE;
                    step  <= '0;
                end

                SCALE: begin
                    step <= step + 3'd1;
                    if (step == 3'd7) begin
                        state <= LEVEL;
                    end
                end

                LEVEL: begin
                    state <= FLOOR;
                end

                FLOOR: begin
                    state <= SEARCH;
                end

                SEARCH: begin
                    phase <= 1'b0;
                    if (sample_valid) begin
                        if (!climbing) begin
                            if (above_level) begin
                                detected <= 1'b1;
                                climbing <= 1'b1;
                                if (last_bin) begin
                                    state <= DIFFERENCE;
                                end
                            end else if (last_bin) begin
                                state <= FINISH;
                            end
                        end else if (!above_center || last_bin) begin
                            state <= DIFFERENCE;
                        end
                    end
                end

                DIFFERENCE: begin
                    phase <= !phase;
                    if (phase) begin
                        state <= MAGNITUDE;
                    end
                end

                MAGNITUDE: begin
                    phase <= !phase;
                    step  <= '0;
                    if (!phase) begin
                        negative <= accumulator[39];
                    end else begin
                        state <= DIVIDE;
                    end
                end

                DIVIDE: begin
                    phase <= !phase;
                    if (phase) begin
                        step <= step + 3'd1;
                        if (step == 3'd6) begin
                            state <= FINISH;
                        end
                    end
                end

                // |num| is at most den / 2, so the quotient never exceeds
                // 64 and the limit to [-64, 64] needs no logic
                FINISH: begin
                    state <= IDLE;
                    done  <= 1'b1;
                    assert (quotient <= 7'd64)
                        else $error("detector: fraction beyond half a bin");
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Bin sum, threshold, first path and peak walk
    always_ff @(posedge gated_clk) begin
        case (state)
            IDLE: begin
                if (start) begin
                    accumulator <= '0;
                    carry       <= '0;
                    minus_power <= '0;
                    peak        <= '0;
                    path_bin    <= '0;
                    fraction    <= '0;
                    quotient    <= '0;
                end
            end

            // peak holds the strongest bin until the search replaces it
            SUM: begin
                if (sample_valid) begin
                    accumulator <= {sum_high, sum_low[19:0]};
                    carry       <= {1'b0, sum_low[20]};
                    if (above_center) begin
                        peak <= sample_power;
                    end
                end
            end

            NOISE: begin
                noise       <= {folded_high, accumulator[19:8]};
                accumulator <= '0;
                carry       <= '0;
                scale_bits  <= threshold;
            end

            SCALE: begin
                accumulator <= {scaled_high, scaled_low[19:0]};
                carry       <= scaled_low[21:20];
                scale_bits  <= {scale_bits[6:0], 1'b0};
            end

            LEVEL: begin
                accumulator[39:20] <= folded_high;
                carry              <= '0;
            end

            // The level is raised to the strongest bin over 8, so that a
            // sidelobe of a strong path can't be taken as the first path
            FLOOR: begin
                if (below_floor) begin
                    accumulator[39:4] <= floor_level;
                end
            end

            SEARCH: begin
                if (sample_valid) begin
                    if (!climbing) begin
                        if (above_level) begin
                            peak       <= sample_power;
                            path_bin   <= sample_bin;
                            plus_power <= '0;
                        end else begin
                            minus_power <= sample_power;
                        end
                    end else if (above_center) begin
                        minus_power <= peak;
                        peak        <= sample_power;
                        path_bin    <= sample_bin;
                    end else begin
                        plus_power <= sample_power;
                    end
                end
            end

            // Low halves of num and den / 2, then the high halves
            DIFFERENCE: begin
                if (!phase) begin
                    accumulator[19:0]      <= difference_low[19:0];
                    carry                  <= {1'b0, difference_low[20]};
                    denominator_half[18:0] <= denominator_low;
                end else begin
                    accumulator[39:20]      <= difference_high;
                    denominator_half[32:17] <= denominator_high;
                end
            end

            MAGNITUDE: begin
                if (!phase) begin
                    if (accumulator[39]) begin
                        accumulator[19:0] <= negated_low[19:0];
                        carry             <= {1'b0, negated_low[20]};
                    end
                end else if (negative) begin
                    accumulator[39:20] <= negated_high;
                end
            end

            // Restoring division of |num| * 128 by den, one quotient bit in
            // two cycles
            DIVIDE: begin
                if (!phase) begin
                    trial_part <= trial_low[17:0];
                    carry      <= {1'b0, trial_low[18]};
                end else if (!trial_high[17]) begin
                    accumulator <= 40'({trial_high[16:0], trial_part});
                    quotient    <= {quotient[5:0], 1'b1};
                end else begin
                    accumulator <= 40'(remainder_twice);
                    quotient    <= {quotient[5:0], 1'b0};
                end
            end

            FINISH: begin
                if (!detected) begin
                    peak <= '0;
                end
                if (negative) begin
                    fraction <= -{1'b0, quotient};
                end else begin
                    fraction <= {1'b0, quotient};
                end
            end

            default: begin
            end
        endcase
    end

    assign busy = (state != IDLE) || done || host_pending || host_rd_ack
               || prof_rd_en || arrive_valid_1 || arrive_valid_2 || sample_valid;

endmodule
