// ----------------------------------------------------------------------------
// toggle_receiver.sv : synchronized toggle to one-cycle event
// ----------------------------------------------------------------------------
module toggle_receiver (
    input  logic clk,
    input  logic rst_n,
    input  logic link_up,
    input  logic toggle_in,
    output logic event_pulse
);

    logic synced;
    logic delayed;
    logic last;

    sync_2ff u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (toggle_in),
        .q     (synced)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delayed <= 1'b0;
            last    <= 1'b0;
        end else begin
            delayed <= synced;
            last    <= delayed;
        end
    end

    // The extra stage lets link_up fall first when the peer is reset, because
    // the toggle and the peer's alive flag may resolve one cycle apart
    assign event_pulse = link_up & (delayed ^ last);

endmodule
