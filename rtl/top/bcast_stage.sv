// Column stage of the lane command bus and of its return path.
module bcast_stage #(
  parameter int LANES = 2   // lanes of this column first, then those further out
) (
  input  logic                clk,
  input  logic                rst_n,
  output logic                rst_n_out,        // to this column and the next stage
  input  logic                scan_en,

  input  logic [LANES-1:0]    cmd_valid_in,
  input  logic [255:0]        cmd_data_in,
  input  logic                res_credit_in,
  output logic [LANES-1:0]    cmd_valid_out,
  output logic [255:0]        cmd_data_out,
  output logic                res_credit_out,

  input  logic [LANES-1:0]    entry_valid_in,
  input  logic [48*LANES-1:0] entry_data_in,
  output logic [LANES-1:0]    entry_valid_out,
  output logic [48*LANES-1:0] entry_data_out
);

  logic cmd_clk;

  // RESET PIPELINE
  always_ff @(posedge clk) begin
    rst_n_out <= rst_n;
  end

  // COMMAND BUS
  clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (|cmd_valid_in),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_data_out <= cmd_data_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_out <= '0;
      res_credit_out <= 1'b0;
      entry_valid_out <= '0;
    end else begin
      cmd_valid_out <= cmd_valid_in;
      res_credit_out <= res_credit_in;
      entry_valid_out <= entry_valid_in;
    end
  end

  // RESOLVE ENTRIES
  for (genvar i = 0; i < LANES; i++) begin : g_entry
    logic        entry_clk;
    logic [47:0] data_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_valid_in[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= entry_data_in[48*i +: 48];
    end

    assign entry_data_out[48*i +: 48] = data_q;
  end

endmodule
