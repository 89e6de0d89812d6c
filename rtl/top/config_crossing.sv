// Configuration transfer from the ring domain to the clk domain.
module config_crossing (
  input  logic        scan_en,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        enable,
  input  logic [23:0] ring_clear_depth,
  input  logic [7:0]  ring_clear_stencil,
  input  logic [15:0] ring_clear_tag,
  input  logic        config_write,

  input  logic        clk,
  input  logic        rst_n,
  output logic        config_valid,
  output logic [23:0] clear_depth,
  output logic [7:0]  clear_stencil,
  output logic [15:0] clear_tag
);

  // Four-phase handshake with request raised a cycle after the held word is loaded.
  // The held and captured words have no reset, so a reset of one side alone never
  // changes data that the other side may still be capturing.

  logic        need_sync;
  logic        acknowledge_sync;
  logic        pending_q;
  logic        launch_q;
  logic        request_q;
  logic        release_q;
  logic        send_idle;
  logic        send_start;
  logic        held_clk;
  logic [47:0] held_q;

  logic        request_sync;
  logic        acknowledge_q;
  logic        need_q;
  logic        capture;
  logic        capture_clk;
  logic [47:0] config_q;

  // RING SIDE
  sync_cell u_need_sync (
    .clk (ring_clk),
    .d   (need_q),
    .q   (need_sync)
  );

  sync_cell u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  // Sends happen only with ENABLE set, so every word that arrives is an
  // enabled configuration and ENABLE itself need not cross.
  assign send_idle = !launch_q & !request_q & !release_q;
  assign send_start = send_idle & enable & (pending_q | need_sync);

  clock_gate u_held_gate (
    .clk         (ring_clk),
    .enable      (send_start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_q <= {ring_clear_tag, ring_clear_stencil, ring_clear_depth};
  end

  // A ring reset can cut a send short while the clk side still holds
  // acknowledge high. The ring side therefore leaves reset waiting for
  // acknowledge to fall, as if it had just dropped request.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending_q <= 1'b0;
      launch_q <= 1'b0;
      request_q <= 1'b0;
      release_q <= 1'b1;
    end else begin
      pending_q <= config_write | (pending_q & !send_start);
      launch_q <= send_start;
      request_q <= launch_q | (request_q & !acknowledge_sync);
      release_q <= acknowledge_sync & (request_q | release_q);
    end
  end

  // CLK SIDE
  sync_cell u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_sync)
  );

  assign capture = request_sync & !acknowledge_q & rst_n;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    config_q <= held_q;
  end

  // A clk reset drops acknowledge. If the ring side missed it, request is
  // still high after the reset and the same held word is captured again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
      need_q <= 1'b1;
    end else begin
      acknowledge_q <= request_sync;
      need_q <= need_q & !capture;
    end
  end

  assign config_valid = !need_q;
  assign clear_depth = config_q[23:0];
  assign clear_stencil = config_q[31:24];
  assign clear_tag = config_q[47:32];

endmodule
