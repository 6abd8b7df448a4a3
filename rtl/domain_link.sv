// ----------------------------------------------------------------------------
// domain_link.sv : reset handshake with one neighbouring clock domain
// ----------------------------------------------------------------------------
module domain_link (
    input  logic clk,
    input  logic rst_n,
    input  logic peer_alive,
    input  logic peer_sees_me,
    output logic alive,
    output logic sees_peer,
    output logic link_up
);

    logic peer_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alive <= 1'b0;
        end else begin
            alive <= 1'b1;
        end
    end

    sync_2ff u_alive_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (peer_alive),
        .q     (sees_peer)
    );

    sync_2ff u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (peer_sees_me),
        .q     (peer_ack)
    );

    // Up only once the peer is out of reset and has seen this side out of
    // reset too, so both ends of every crossing start from matching values
    assign link_up = sees_peer & peer_ack;

endmodule
