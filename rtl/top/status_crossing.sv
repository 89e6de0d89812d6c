// Status transfer from the clk domain to the ring domain.
module status_crossing (
  input  logic        scan_en,

  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  status_bits,
  input  logic [31:0] prim_count,
  input  logic [31:0] tile_count,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        capture,
  output logic [1:0]  held_status_bits,
  output logic [31:0] held_prim_count,
  output logic [31:0] held_tile_count
);

  // Four-phase handshake that sends a new snapshot as soon as the previous one has
  // been taken. The held snapshot has no reset, so that a clk reset alone leaves it
  // stable while the ring side may still capture it.

  logic        acknowledge_sync;
  logic        launch_q;
  logic        request_q;
  logic        release_q;
  logic        send_start;
  logic        held_clk;
  logic [65:0] held_q;

  logic        request_sync;
  logic        acknowledge_q;

  // CLK SIDE
  sync_cell u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  assign send_start = !launch_q & !request_q & !release_q;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (send_start & rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_q <= {tile_count, prim_count, status_bits};
  end

  // A clk reset can cut a send short while the ring side still holds
  // acknowledge high, so the clk side leaves reset waiting for it to fall.
  // The ring side reacts within about four ring cycles, which the minimum
  // width of rst_n covers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_q <= 1'b0;
      request_q <= 1'b0;
      release_q <= 1'b1;
    end else begin
      launch_q <= send_start;
      request_q <= launch_q | (request_q & !acknowledge_sync);
      release_q <= acknowledge_sync & (request_q | release_q);
    end
  end

  // RING SIDE
  sync_cell u_request_sync (
    .clk (ring_clk),
    .d   (request_q),
    .q   (request_sync)
  );

  assign capture = request_sync & !acknowledge_q & ring_rst_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  assign held_status_bits = held_q[1:0];
  assign held_prim_count = held_q[33:2];
  assign held_tile_count = held_q[65:34];

endmodule
