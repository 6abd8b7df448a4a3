// ----------------------------------------------------------------------------
// descrambler.sv : Gold sequence, pilot pattern and reference bits
// ----------------------------------------------------------------------------
module descrambler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        abort,
    input  logic        load,
    input  logic [2:0]  hop,
    input  logic [11:0] cell_id,
    input  logic        crs,
    input  logic [3:0]  subframe,
    input  logic [7:0]  seq_offset,
    output logic        ready,
    input  logic [3:0]  symbol,
    output logic        pilot,
    output logic [2:0]  pilot_lane,
    output logic [2:0]  first_subcarrier,
    input  logic [2:0]  read_lane,
    output logic [23:0] bits
);

    // ========================================================================
    // Sequence constants
    // ========================================================================
    localparam int SKIP = 1600;

    // Row i (bits 31i + 30 to 31i) holds the initial x2 bits whose sum is
    // bit i after the skip.
    function automatic logic [960:0] x2_skip_rows();
        logic [960:0] rows;
        rows = '0;
        for (int i = 0; i < 31; i++) begin
            rows[32 * i] = 1'b1;
        end
        for (int n = 0; n < SKIP; n++) begin
            rows = {rows[30:0] ^ rows[61:31] ^ rows[92:62] ^ rows[123:93], rows[960:31]};
        end
        return rows;
    endfunction

    function automatic logic [30:0] x1_skip_state();
        logic [30:0] state;
        state = 31'd1;
        for (int n = 0; n < SKIP; n++) begin
            state = {state[0] ^ state[3], state[30:1]};
        end
        return state;
    endfunction

    localparam logic [960:0] X2_SKIP = x2_skip_rows();
    localparam logic [30:0]  X1_SKIP = x1_skip_state();

    // Bit i of a state is x(n + i), and the extension holds x(n + 31) to x(n + 46)
    function automatic logic [15:0] x1_extension(logic [30:0] state);
        logic [15:0] extension;
        for (int j = 0; j < 16; j++) begin
            extension[j] = state[j] ^ state[j+3];
        end
        return extension;
    endfunction

    function automatic logic [15:0] x2_extension(logic [30:0] state);
        logic [15:0] extension;
        for (int j = 0; j < 16; j++) begin
            extension[j] = state[j] ^ state[j+1] ^ state[j+2] ^ state[j+3];
        end
        return extension;
    endfunction

    // ========================================================================
    // Pilot pattern
    // ========================================================================
    function automatic logic [3:0] lane_symbol(logic crs_signal, logic [2:0] lane);
        logic [3:0] symbol_index;
        if (crs_signal) begin
            case (lane[1:0])
                2'd0:    symbol_index = 4'd0;
                2'd1:    symbol_index = 4'd4;
                2'd2:    symbol_index = 4'd7;
                default: symbol_index = 4'd11;
            endcase
        end else begin
            case (lane)
                3'd0:    symbol_index = 4'd3;
                3'd1:    symbol_index = 4'd5;
                3'd2:    symbol_index = 4'd6;
                3'd3:    symbol_index = 4'd8;
                3'd4:    symbol_index = 4'd9;
                3'd5:    symbol_index = 4'd10;
                3'd6:    symbol_index = 4'd12;
                default: symbol_index = 4'd13;
            endcase
        end
        return symbol_index;
    endfunction

    // Pilot flag in bit 3, lane in bits 2:0
    function automatic logic [3:0] symbol_lane(logic crs_signal, logic [3:0] symbol_index);
        logic [3:0] result;
        if (crs_signal) begin
            case (symbol_index)
                4'd0:    result = 4'b1000;
                4'd4:    result = 4'b1001;
                4'd7:    result = 4'b1010;
                4'd11:   result = 4'b1011;
                default: result = 4'b0000;
            endcase
        end else begin
            case (symbol_index)
                4'd3:    result = 4'b1000;
                4'd5:    result = 4'b1001;
                4'd6:    result = 4'b1010;
                4'd8:    result = 4'b1011;
                4'd9:    result = 4'b1100;
                4'd10:   result = 4'b1101;
                4'd12:   result = 4'b1110;
                4'd13:   result = 4'b1111;
                default: result = 4'b0000;
            endcase
        end
        return result;
    endfunction

    // Base-4 digits are each their own value mod 3
    function automatic logic [2:0] modulo_six(logic [11:0] value);
        logic [4:0] digit_sum;
        logic [2:0] folded;
        logic [1:0] remainder_three;
        digit_sum = 5'(value[1:0]) + 5'(value[3:2]) + 5'(value[5:4])
                  + 5'(value[7:6]) + 5'(value[9:8]) + 5'(value[11:10]);
        folded = 3'(digit_sum[1:0]) + 3'(digit_sum[3:2]) + 3'(digit_sum[4]);
        case (folded)
            3'd0, 3'd3, 3'd6: remainder_three = 2'd0;
            3'd1, 3'd4, 3'd7: remainder_three = 2'd1;
            default:          remainder_three = 2'd2;
        endcase
        if (remainder_three[0] == value[0]) begin
            return {1'b0, remainder_three};
        end else begin
            return {1'b0, remainder_three} + 3'd3;
        end
    endfunction

    // ========================================================================
    // Clock gate
    // ========================================================================
    typedef enum logic [1:0] {
        IDLE,
        FILL,
        SETTLE,
        ADVANCE
    } phase_t;

    phase_t phase;
    logic   gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load || abort || (phase != IDLE)),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // ========================================================================
    // Hop set-up
    // ========================================================================
    logic [2:0]  v_shift;
    logic [4:0]  subframe_sum;
    logic [3:0]  hop_subframe;
    logic [9:0]  start_index;
    logic [9:0]  position;
    logic [2:0]  fill_lane;
    logic [5:0]  advance_count;

    assign subframe_sum = 5'(subframe) + 5'(hop);
    assign start_index  = {1'b0, seq_offset, 1'b0} + 10'(hop) * 10'd24;

    always_ff @(posedge gated_clk) begin
        if (load) begin
            v_shift  <= modulo_six(cell_id);
            position <= start_index;
            if (subframe_sum >= 5'd20) begin
                hop_subframe <= 4'(subframe_sum - 5'd20);
            end else if (subframe_sum >= 5'd10) begin
                hop_subframe <= 4'(subframe_sum - 5'd10);
            end else begin
                hop_subframe <= 4'(subframe_sum);
            end
        end
    end

    // ========================================================================
    // Initial values, one lane a cycle
    // ========================================================================
    logic        fill_last;
    logic [3:0]  fill_symbol;
    logic [4:0]  fill_slot;
    logic [2:0]  fill_position;
    logic        factor_valid;
    logic [2:0]  factor_lane;
    logic [7:0]  slot_factor;
    logic        product_valid;
    logic [2:0]  product_lane;
    logic [17:0] product;
    logic [9:0]  identity_factor;
    logic [30:0] initial_x2;

    assign fill_last     = crs ? (fill_lane == 3'd3) : (fill_lane == 3'd7);
    assign fill_symbol   = lane_symbol(crs, fill_lane);
    assign fill_slot     = {hop_subframe, (fill_symbol >= 4'd7)};
    assign fill_position = (fill_symbol >= 4'd7) ? 3'(fill_symbol - 4'd7) : fill_symbol[2:0];

    assign identity_factor = {cell_id[8:0], 1'b1};
    assign initial_x2      = {cell_id[11:9], product, identity_factor};

    // 7 (n_s + 1) + l' + 1
    always_ff @(posedge gated_clk) begin
        slot_factor <= 8'({fill_slot, 3'b000}) - 8'(fill_slot) + 8'(fill_position) + 8'd8;
        factor_lane <= fill_lane;
        product     <= 18'(slot_factor) * 18'(identity_factor);
        product_lane <= factor_lane;
    end

    // ========================================================================
    // Sequence states
    // ========================================================================
    logic [30:0] x1_state;
    logic [30:0] x2_state [8];
    logic [30:0] x2_initial_skipped;

    always_comb begin
        for (int i = 0; i < 31; i++) begin
            x2_initial_skipped[i] = ^(X2_SKIP[31 * i +: 31] & initial_x2);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (load) begin
            x1_state <= X1_SKIP;
        end else if (phase == ADVANCE) begin
            x1_state <= {x1_extension(x1_state), x1_state[30:16]};
        end
    end

    for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
        always_ff @(posedge gated_clk) begin
            if (product_valid && (product_lane == lane)) begin
                x2_state[lane] <= x2_initial_skipped;
            end else if (phase == ADVANCE) begin
                x2_state[lane] <= {x2_extension(x2_state[lane]), x2_state[lane][30:16]};
            end
        end
    end

    // ========================================================================
    // Control
    // ========================================================================
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase         <= IDLE;
            fill_lane     <= '0;
            factor_valid  <= 1'b0;
            product_valid <= 1'b0;
            advance_count <= '0;
        end else if (abort) begin
            phase         <= IDLE;
            factor_valid  <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            factor_valid  <= (phase == FILL);
            product_valid <= factor_valid;
            case (phase)
                IDLE: begin
                    if (load) begin
                        phase     <= FILL;
                        fill_lane <= '0;
                    end
                end
                FILL: begin
                    advance_count <= position[9:4];
                    if (!fill_last) begin
                        fill_lane <= fill_lane + 3'd1;
                    end else begin
                        phase <= SETTLE;
                    end
                end
                SETTLE: begin
                    if (!factor_valid && !product_valid && (advance_count == '0)) begin
                        phase <= IDLE;
                    end else if (!factor_valid && !product_valid) begin
                        phase <= ADVANCE;
                    end
                end
                default: begin
                    advance_count <= advance_count - 6'd1;
                    if (advance_count == 6'd1) begin
                        phase <= IDLE;
                    end
                end
            endcase
        end
    end

    assign ready = (phase == IDLE) && !load;

    // ========================================================================
    // Lookup
    // ========================================================================
    // The bits are read by read_lane, which the caller registers from
    // pilot_lane, so that the symbol decode and the state select fall in
    // separate cycles.
    logic [3:0]  lookup;
    logic [30:0] lane_x2;
    logic [46:0] window;

    assign lookup     = symbol_lane(crs, symbol);
    assign pilot      = lookup[3];
    assign pilot_lane = lookup[2:0];
    assign lane_x2    = x2_state[read_lane];
    assign window     = {x1_extension(x1_state), x1_state} ^ {x2_extension(lane_x2), lane_x2};
    assign bits       = 24'(window >> position[3:0]);

    always_comb begin
        logic [3:0] slot_position;
        logic [3:0] offset;
        slot_position = (symbol >= 4'd7) ? 4'(symbol - 4'd7) : symbol;
        if (crs) begin
            offset = ((slot_position == 4'd4) ? 4'd3 : 4'd0) + 4'(v_shift);
        end else begin
            offset = 4'd6 - slot_position + 4'(v_shift);
        end
        first_subcarrier = (offset >= 4'd6) ? 3'(offset - 4'd6) : offset[2:0];
    end

endmodule
