// ----------------------------------------------------------------------------
// cordic_rotate.sv : half-rate CORDIC rotation pipeline
// ----------------------------------------------------------------------------
module cordic_rotate #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,
    input  logic                 flush,
    input  logic                 in_valid,
    output logic                 in_ready,
    input  logic [17:0]          in_x,
    input  logic [17:0]          in_y,
    input  logic [15:0]          in_angle,
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic                 out_valid,
    input  logic                 out_ready,
    output logic [15:0]          out_x,
    output logic [15:0]          out_y,
    output logic [TAG_WIDTH-1:0] out_tag
);

    localparam int STAGES = 7;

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
        logic signed [20:0] x;
        logic signed [20:0] y;
        logic signed [15:0] angle;
    } point_t;

    // ========================================================================
    // Phase and flow
    // ========================================================================
    // Stage s does step 2s - 2 on the data of the stage before in phase 0
    // and step 2s - 1 on its own data in phase 1. The result is offered in
    // phase 0 only, and the pipeline stops at a phase 0 edge while it is not
    // taken.
    logic            phase;
    logic            advance;
    logic [STAGES:0] valid;
    logic            gated_clk;

    assign advance   = phase || !out_valid || out_ready;
    assign in_ready  = advance && !phase;
    assign out_valid = valid[STAGES] && !phase;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (flush || in_valid || (|valid)),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 1'b0;
            valid <= '0;
        end else if (flush) begin
            phase <= 1'b0;
            valid <= '0;
        end else if (advance) begin
            phase <= !phase;
            if (!phase) begin
                valid <= {valid[STAGES-1:0], in_valid};
            end
        end
    end

    // ========================================================================
    // Quadrant
    // ========================================================================
    point_t               point [STAGES+1];
    logic [TAG_WIDTH-1:0] tag   [STAGES+1];
    logic signed [20:0]   wide_x;
    logic signed [20:0]   wide_y;
    logic signed [15:0]   angle;

    assign wide_x = 21'(signed'(in_x));
    assign wide_y = 21'(signed'(in_y));
    assign angle  = signed'(in_angle);

    always_ff @(posedge gated_clk) begin
        if (advance && !phase) begin
            tag[0] <= in_tag;
            if (angle > 16'sd16384) begin
                point[0] <= {-wide_y, wide_x, angle - 16'sd16384};
            end else if (angle < -16'sd16384) begin
                point[0] <= {wide_y, -wide_x, angle + 16'sd16384};
            end else begin
                point[0] <= {wide_x, wide_y, angle};
            end
        end
    end

    // ========================================================================
    // Micro-rotations
    // ========================================================================
    for (genvar stage = 1; stage <= STAGES; stage++) begin : gen_stage
        localparam int EVEN = 2 * stage - 2;
        localparam int ODD  = 2 * stage - 1;

        point_t             source;
        logic signed [20:0] shifted_x;
        logic signed [20:0] shifted_y;
        logic        [15:0] step_angle;

        assign source     = phase ? point[stage] : point[stage-1];
        assign shifted_x  = phase ? (point[stage].x >>> ODD) : (point[stage-1].x >>> EVEN);
        assign shifted_y  = phase ? (point[stage].y >>> ODD) : (point[stage-1].y >>> EVEN);
        assign step_angle = phase ? arctan(4'(ODD)) : arctan(4'(EVEN));

        always_ff @(posedge gated_clk) begin
            if (advance) begin
                if (!source.angle[15]) begin
                    point[stage].x     <= source.x - shifted_y;
                    point[stage].y     <= source.y + shifted_x;
                    point[stage].angle <= source.angle - step_angle;
                end else begin
                    point[stage].x     <= source.x + shifted_y;
                    point[stage].y     <= source.y - shifted_x;
                    point[stage].angle <= source.angle + step_angle;
                end
            end
            if (advance && !phase) begin
                tag[stage] <= tag[stage-1];
            end
        end
    end

    // Gain is left in, the scale-down is a plain shift
    function automatic logic [31:0] scaled(point_t point_value);
        return {point_value.x[18:3], point_value.y[18:3]};
    endfunction

    assign {out_x, out_y} = scaled(point[STAGES]);
    assign out_tag        = tag[STAGES];

endmodule
