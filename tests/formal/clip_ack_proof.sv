// ----------------------------------------------------------------------------
// clip_ack_proof.sv : harness for the equivalence proof of a changed
//                     toggle_receiver in the clip acknowledge crossing
// ----------------------------------------------------------------------------
// The clip revision's capture_writer clocks u_clip_ack_receiver on its gated
// clock, whose enable holds ~host_up among other terms (eco/clip.patch,
// capture_writer.sv, "wake"), and takes host_up from the core side of the
// core-host domain_link under the same reset. This harness keeps those three
// facts and nothing else of the writer: the link is the RTL's domain_link,
// the gate is the RTL's clock_gate with the unit benches' model of the kit's
// gate cell, the other wake terms and the test enable are free inputs, and
// so are the peer's flags and the incoming toggle.
//
// toggle_receiver_ref is the RTL's toggle_receiver under another name, and
// toggle_receiver_mut the copy with one change; scripts/mutant_proof.py
// writes both. The assertion states that the two event pulses are equal in
// every step after a reset at the start, and the clock, the reset and every
// input change freely after it.
module clip_ack_proof (
    input logic clk,
    input logic rst_n,
    input logic peer_alive,
    input logic peer_sees_me,
    input logic toggle_in,
    input logic other_wake,
    input logic test_enable
);

    logic alive;
    logic sees_peer;
    logic link_up;
    logic wake;
    logic gated_clk;
    logic pulse_ref;
    logic pulse_mut;

    domain_link u_link (
        .clk          (clk),
        .rst_n        (rst_n),
        .peer_alive   (peer_alive),
        .peer_sees_me (peer_sees_me),
        .alive        (alive),
        .sees_peer    (sees_peer),
        .link_up      (link_up)
    );

    assign wake = other_wake | ~link_up;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (wake),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    toggle_receiver_ref u_ref (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .link_up     (link_up),
        .toggle_in   (toggle_in),
        .event_pulse (pulse_ref)
    );

    toggle_receiver_mut u_mut (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .link_up     (link_up),
        .toggle_in   (toggle_in),
        .event_pulse (pulse_mut)
    );

    always @(*) begin
        if ($initstate) begin
            assume (!rst_n);
        end else begin
            assert (pulse_ref == pulse_mut);
        end
    end

endmodule
