// Four-state check that no control output is unknown once the resets have acted.
`timescale 1ns/1ps
module reset_check_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [40:0]  scan_in = '0;
  logic [40:0]  scan_out;
  logic         prim_valid = 1'b0;
  logic         prim_ready;
  logic [255:0] prim_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [383:0] res_data;
  logic         res_last;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  estampie dut (.*);

  always #0.333 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // CONTROL OUTPUTS
  // Judged once the resets have reached every register: the reset pins are low from
  // time 0, so the first edges still see the power-up unknowns.
  int unsigned unknown_count = 0;
  logic        clk_judged = 1'b0;
  logic        ring_judged = 1'b0;

  initial begin
    repeat (8) @(posedge clk);
    clk_judged = 1'b1;
  end

  initial begin
    repeat (2) @(posedge ring_clk);
    ring_judged = 1'b1;
  end

  always @(posedge clk) begin
    if (clk_judged && $isunknown({prim_ready, res_valid, res_last})) begin
      unknown_count++;
      $display("UNKNOWN clk side at %0t: prim_ready=%b res_valid=%b res_last=%b",
               $time, prim_ready, res_valid, res_last);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_judged && $isunknown(ring_out_valid)) begin
      unknown_count++;
      $display("UNKNOWN ring side at %0t: ring_out_valid=%b", $time, ring_out_valid);
    end
  end

  // RING READ
  task automatic ring_read(input logic [5:0] address, output logic [31:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {8'h2A, 1'b0, 1'b0, address, 32'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    value = ring_out_data[31:0];
    if (ring_out_valid !== 1'b1 || $isunknown(ring_out_data)) begin
      unknown_count++;
      $display("UNKNOWN ring response at %0t: valid=%b data=%h", $time, ring_out_valid, ring_out_data);
    end
  endtask

  // SEQUENCE
  logic [31:0] value;
  logic [31:0] expected [8];

  initial begin
    expected = '{32'h0, 32'h00FFFFFF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h45535A01};

    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    for (int address = 0; address < 8; address++) begin
      ring_read(6'(address), value);
      if (value !== expected[address]) begin
        unknown_count++;
        $display("REGISTER %0d reads %h after reset, expected %h", address, value, expected[address]);
      end
    end

    repeat (200) @(posedge clk);
    if (unknown_count != 0) begin
      $error("RESET CHECK FAIL: %0d unknown or wrong values after reset", unknown_count);
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
