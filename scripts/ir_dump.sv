// Value change dump of the top's and the tiles' own nets for the IR maps.
module ir_dump;
  string path = "activity.vcd";

  // One level a scope: the nets of the netlists, without the insides of the cell models.
  initial begin
    void'($value$plusargs("vcd=%s", path));
    $dumpfile(path);
    $dumpvars(1, estampie_tb.dut);
    $dumpvars(1, estampie_tb.dut.u_lane_0);
    $dumpvars(1, estampie_tb.dut.u_lane_1);
    $dumpvars(1, estampie_tb.dut.u_lane_2);
    $dumpvars(1, estampie_tb.dut.u_lane_3);
    $dumpvars(1, estampie_tb.dut.u_lane_4);
    $dumpvars(1, estampie_tb.dut.u_lane_5);
    $dumpvars(1, estampie_tb.dut.u_lane_6);
    $dumpvars(1, estampie_tb.dut.u_lane_7);
  end
endmodule

bind estampie_tb ir_dump u_ir_dump ();
