// Reset synchronizer: asserts with the pin and releases on the clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,       // internal reset, the pin itself in test mode
  output logic synchronized_n   // second stage alone, for handshake gates
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  assign rst_n_out = test_mode ? rst_n_in : second_q;
  assign synchronized_n = second_q;

endmodule
