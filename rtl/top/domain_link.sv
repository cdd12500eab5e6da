// One side of the reset handshake between two clock domains. A side stops
// using the crossing (link_up low) in its own reset, when it sees the peer in
// reset, or when the peer's ack falls. Its FIFO pointers and counts are then
// frozen, and are cleared only once the peer's ack is seen low, since the
// peer raises its ack only while it uses the crossing or is ready to. The
// link reopens when both sides have cleared and each sees the other's ack.
module domain_link #(
  parameter int ACK_STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_up,
  input  logic peer_ack,
  output logic ack,
  output logic link_up,
  output logic clear
);

  logic                  peer_ack_sync;
  logic                  drop;
  logic                  ack_seen_low;
  logic [ACK_STAGES-1:0] ack_delay;

  bit_sync u_ack_sync (
    .clk      (clk),
    .async_in (peer_ack),
    .sync_out (peer_ack_sync)
  );

  assign drop = !rst_n || !peer_up || link_up && !peer_ack_sync;
  assign clear = !link_up && !peer_ack_sync;

  // The peer's ack seen low since this side last used the crossing
  always_ff @(posedge clk) begin
    if (!rst_n || link_up) begin
      ack_seen_low <= 1'b0;
    end else if (!peer_ack_sync) begin
      ack_seen_low <= 1'b1;
    end
  end

  // The first stage records the clear and holds until the next drop. The ack
  // rises ACK_STAGES cycles after the clear, which keeps it low long enough
  // for the slower peer to sample it, and the link rises with the ack at the
  // earliest, so a low ack always means the link is down.
  always_ff @(posedge clk) begin
    if (drop) begin
      ack_delay <= '0;
    end else begin
      ack_delay <= {ack_delay[ACK_STAGES-2:0], ack_delay[0] || ack_seen_low};
    end
  end

  assign ack = ack_delay[ACK_STAGES-1];

  always_ff @(posedge clk) begin
    link_up <= !drop && ack_delay[ACK_STAGES-2] && peer_ack_sync;
  end

endmodule
