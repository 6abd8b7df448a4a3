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

    typedef enum logic [2:0] {
        IDLE,
        SUM,
        SCALE,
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
    // accumulator holds the bin sum, then noise * threshold, then the
    // remainder of the division
    logic [39:0] accumulator;
    logic [39:0] sum_next;
    logic [39:0] scaled_next;
    logic [35:0] level;
    logic        above_level;
    logic        above_center;
    logic        last_bin;
    logic        climbing;
    logic [31:0] minus_power;
    logic [31:0] plus_power;
    logic [32:0] denominator_half;
    logic [2:0]  step;
    logic [7:0]  scale_bits;
    logic        negative;
    logic [6:0]  quotient;
    logic [34:0] remainder_twice;
    logic [35:0] trial;

    assign sum_next     = accumulator + 40'(sample_power);
    assign scaled_next  = {accumulator[38:0], 1'b0} + (scale_bits[7] ? 40'(noise) : 40'd0);
    assign level        = accumulator[39:4];
    assign above_level  = 36'(sample_power) > level;
    assign above_center = sample_power > peak;
    assign last_bin     = sample_bin == 8'd255;

    assign remainder_twice = {accumulator[33:0], 1'b0};
    assign trial           = {1'b0, remainder_twice} - {2'b00, denominator_half, 1'b0};

    assign stream_start = (state == SCALE) && (step == 3'd7);
    assign stream_stop  = (state == SEARCH) && sample_valid && climbing && !above_center;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state    <= IDLE;
            done     <= 1'b0;
            detected <= 1'b0;
            climbing <= 1'b0;
            negative <= 1'b0;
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
                        state <= SCALE;
                        step  <= '0;
                    end
                end

                SCALE: begin
                    step <= step + 3'd1;
                    if (step == 3'd7) begin
                        state <= SEARCH;
                    end
                end

                SEARCH: begin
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
                    state <= MAGNITUDE;
                end

                MAGNITUDE: begin
                    state    <= DIVIDE;
                    negative <= accumulator[39];
                    step     <= '0;
                end

                DIVIDE: begin
                    step <= step + 3'd1;
                    if (step == 3'd6) begin
                        state <= FINISH;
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
                    minus_power <= '0;
                    peak        <= '0;
                    path_bin    <= '0;
                    fraction    <= '0;
                    quotient    <= '0;
                end
            end

            SUM: begin
                if (sample_valid) begin
                    if (last_bin) begin
                        noise       <= sum_next[39:8];
                        accumulator <= '0;
                        scale_bits  <= threshold;
                    end else begin
                        accumulator <= sum_next;
                    end
                end
            end

            SCALE: begin
                accumulator <= scaled_next;
                scale_bits  <= {scale_bits[6:0], 1'b0};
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

            // num = P(bp + 1) - P(bp - 1), den / 2 = 2 P(bp) - P(bp - 1) - P(bp + 1)
            DIFFERENCE: begin
                accumulator      <= 40'(plus_power) - 40'(minus_power);
                denominator_half <= {peak, 1'b0} - 33'(minus_power);
            end

            MAGNITUDE: begin
                denominator_half <= denominator_half - 33'(plus_power);
                if (accumulator[39]) begin
                    accumulator <= -accumulator;
                end
            end

            // Restoring division of |num| * 128 by den, one quotient bit a cycle
            DIVIDE: begin
                if (!trial[35]) begin
                    accumulator <= 40'(trial);
                    quotient    <= {quotient[5:0], 1'b1};
                end else begin
                    accumulator <= 40'(remainder_twice);
                    quotient    <= {quotient[5:0], 1'b0};
                end
            end

            FINISH: begin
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
