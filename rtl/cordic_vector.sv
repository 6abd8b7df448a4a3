// ----------------------------------------------------------------------------
// cordic_vector.sv : iterative CORDIC vectoring, two steps a cycle
// ----------------------------------------------------------------------------
module cordic_vector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        flush,
    input  logic        start,
    input  logic [39:0] in_x,
    input  logic [39:0] in_y,
    output logic        out_valid,
    output logic [15:0] out_angle
);

    function automatic logic [15:0] arctan(logic [3:0] i);
        case (i)
            4'd0:    return 16'd8192;
            4'd1:    return 16'd4836;
            4'd2:    return 16'd2555;
            4'd3:    return 16'd1297;
            4'd4:    return 16'd651;
            4'd5:    return 16'd326;
            4'd6:    return 16'd163;
            4'd7:    return 16'd81;
            4'd8:    return 16'd41;
            4'd9:    return 16'd20;
            4'd10:   return 16'd10;
            4'd11:   return 16'd5;
            4'd12:   return 16'd3;
            default: return 16'd1;
        endcase
    endfunction

    typedef struct packed {
        logic signed [25:0] x;
        logic signed [25:0] y;
        logic        [15:0] angle;
    } point_t;

    typedef enum logic [2:0] {
        IDLE,
        SHIFT,
        QUADRANT,
        ROTATE,
        RESULT
    } phase_t;

    phase_t phase;
    logic   gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (start || flush || (phase != IDLE)),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // ========================================================================
    // Normalization
    // ========================================================================
    // The inputs must hold from start to the shift. Shifting {x, 21 zeros}
    // right by the bit length w gives x >>> (w - 21) for either sign of
    // w - 21.
    logic [38:0]        magnitude;
    logic [5:0]         length;
    logic [5:0]         shift;
    logic               zero;
    logic signed [60:0] frame_x;
    logic signed [60:0] frame_y;

    assign magnitude = (in_x[38:0] ^ {39{in_x[39]}}) | (in_y[38:0] ^ {39{in_y[39]}});
    assign frame_x   = signed'({in_x, 21'd0});
    assign frame_y   = signed'({in_y, 21'd0});

    always_comb begin
        length = '0;
        for (int bit_index = 0; bit_index < 39; bit_index++) begin
            if (magnitude[bit_index]) begin
                length = 6'(bit_index + 1);
            end
        end
    end

    // ========================================================================
    // Micro-rotations
    // ========================================================================
    // The shifted inputs are parked in point for one cycle, and the quadrant
    // is folded in on the next, to keep the shift and the negation apart.
    // One micro-rotation a cycle, with its index one-hot in step, so that a
    // single adder and a plain select lie between two registers.
    point_t             point;
    logic [13:0]        step;
    logic signed [25:0] short_x;
    logic signed [25:0] short_y;
    logic signed [25:0] step_x;
    logic signed [25:0] step_y;
    logic [15:0]        step_angle;

    assign short_x = 26'(signed'(22'(frame_x >>> shift)));
    assign short_y = 26'(signed'(22'(frame_y >>> shift)));

    always_comb begin
        step_x     = '0;
        step_y     = '0;
        step_angle = '0;
        for (int k = 0; k < 14; k++) begin
            if (step[k]) begin
                step_x     = step_x | (point.x >>> k);
                step_y     = step_y | (point.y >>> k);
                step_angle = step_angle | arctan(4'(k));
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        case (phase)
            IDLE: begin
                shift <= length;
                zero  <= (in_x == '0) && (in_y == '0);
            end
            SHIFT: begin
                point <= {short_x, short_y, 16'd0};
            end
            QUADRANT: begin
                if (point.x[25] && !point.y[25]) begin
                    point <= {point.y, -point.x, 16'd16384};
                end else if (point.x[25]) begin
                    point <= {-point.y, point.x, 16'd49152};
                end
            end
            ROTATE: begin
                if (!point.y[25]) begin
                    point.x     <= point.x + step_y;
                    point.y     <= point.y - step_x;
                    point.angle <= point.angle + step_angle;
                end else begin
                    point.x     <= point.x - step_y;
                    point.y     <= point.y + step_x;
                    point.angle <= point.angle - step_angle;
                end
            end
            default: begin
            end
        endcase
    end

    // ========================================================================
    // Control
    // ========================================================================
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            step  <= '0;
        end else if (flush) begin
            phase <= IDLE;
        end else begin
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= SHIFT;
                    end
                end
                SHIFT: begin
                    phase <= QUADRANT;
                end
                QUADRANT: begin
                    phase <= ROTATE;
                    step  <= 14'd1;
                end
                ROTATE: begin
                    step <= {step[12:0], 1'b0};
                    if (step[13]) begin
                        phase <= RESULT;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    assign out_valid = (phase == RESULT);
    assign out_angle = zero ? 16'd0 : point.angle;

endmodule
