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

    localparam int STAGES = 4;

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

    function automatic point_t step(point_t point, logic [3:0] i);
        point_t result;
        if (!point.angle[15]) begin
            result.x     = point.x - (point.y >>> i);
            result.y     = point.y + (point.x >>> i);
            result.angle = point.angle - arctan(i);
        end else begin
            result.x     = point.x + (point.y >>> i);
            result.y     = point.y - (point.x >>> i);
            result.angle = point.angle + arctan(i);
        end
        return result;
    endfunction

    // ========================================================================
    // Phase and flow
    // ========================================================================
    // Every stage does two micro-rotations on the data of the stage before
    // in phase 0 and two more on its own data in phase 1. The pipeline stops
    // only at a phase 0 edge that would overwrite an output not yet taken.
    logic              phase;
    logic              advance;
    logic [STAGES:0]   valid;
    logic              taken;
    logic              gated_clk;

    assign advance   = phase || !out_valid || out_ready;
    assign in_ready  = advance && !phase;
    assign out_valid = valid[STAGES] && !taken;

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
            taken <= 1'b0;
        end else if (flush) begin
            phase <= 1'b0;
            valid <= '0;
            taken <= 1'b0;
        end else if (advance) begin
            phase <= !phase;
            if (!phase) begin
                valid <= {valid[STAGES-1:0], in_valid};
                taken <= 1'b0;
            end else if (out_valid && out_ready) begin
                taken <= 1'b1;
            end
        end else if (out_valid && out_ready) begin
            taken <= 1'b1;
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
    // One pair of adders a stage, fed from the stage before in phase 0
    for (genvar stage = 1; stage < STAGES; stage++) begin : gen_stage
        point_t     stage_input;
        logic [3:0] first_step;

        assign stage_input = phase ? point[stage] : point[stage-1];
        assign first_step  = 4'(4 * stage - 4) + {2'b00, phase, 1'b0};

        always_ff @(posedge gated_clk) begin
            if (advance) begin
                point[stage] <= step(step(stage_input, first_step), first_step + 4'd1);
            end
            if (advance && !phase) begin
                tag[stage] <= tag[stage-1];
            end
        end
    end

    // Steps 12 and 13 end the pipeline, phase 1 holds the output
    always_ff @(posedge gated_clk) begin
        if (advance && !phase) begin
            tag[STAGES]   <= tag[STAGES-1];
            point[STAGES] <= step(step(point[STAGES-1], 4'd12), 4'd13);
        end
    end

    // Gain is left in, the scale-down is a plain shift
    function automatic logic [31:0] scaled(point_t point_value);
        return {point_value.x[18:3], point_value.y[18:3]};
    endfunction

    assign {out_x, out_y} = scaled(point[STAGES]);
    assign out_tag        = tag[STAGES];

endmodule
