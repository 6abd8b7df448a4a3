// ----------------------------------------------------------------------------
// toggle_sender.sv : event to toggle for a clock-domain crossing
// ----------------------------------------------------------------------------
module toggle_sender (
    input  logic clk,
    input  logic rst_n,
    input  logic link_up,
    input  logic send,
    output logic toggle
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle <= 1'b0;
        end else if (!link_up) begin
            toggle <= 1'b0;
        end else if (send) begin
            toggle <= ~toggle;
        end
    end

endmodule
