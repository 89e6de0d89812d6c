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
  //
  // Only words loaded after a clk release are captured. Through the clk reset and for
  // 15 cycles after it, acknowledge follows request without a capture and the
  // clk side does not ask, so every send that the ring side started before then runs
  // out unseen. A word shows its request on the clk side at most one ring cycle and
  // three clk cycles after it is loaded (10.5 clk cycles at the functional clocks), so
  // a request that first shows at the end of the window carries a word loaded after
  // the release. The ask then goes out and the ring side answers with its registers
  // as they are.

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
  logic        ask_q;
  logic [3:0]  settle_q;
  logic        settled;
  logic        capture;
  logic        capture_clk;
  logic [47:0] config_q;

  // RING SIDE
  sync_cell u_need_sync (
    .clk (ring_clk),
    .d   (ask_q),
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

  assign settled = &settle_q;
  assign capture = request_sync & !acknowledge_q & settled & rst_n;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    config_q <= held_q;
  end

  // Acknowledge follows request in and out of reset; it is 0 once the ring side's
  // request has been 0 for two cycles.
  always_ff @(posedge clk) begin
    acknowledge_q <= request_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
      need_q <= 1'b1;
      ask_q <= 1'b0;
    end else begin
      settle_q <= settle_q + 4'(!settled);
      need_q <= need_q & !capture;
      ask_q <= need_q & !capture & settled;
    end
  end

  assign config_valid = !need_q;
  assign clear_depth = config_q[23:0];
  assign clear_stencil = config_q[31:24];
  assign clear_tag = config_q[47:32];

endmodule
