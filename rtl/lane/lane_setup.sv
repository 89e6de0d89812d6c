// Setup of each primitive for the lane's pixel walk.
module lane_setup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   lane_id,
  // QUEUE HEAD
  input  logic         head_valid,
  input  logic [254:0] head_data,
  output logic         pop,
  // SETUP OUT
  output logic         setup_valid,
  input  logic         take,
  output logic [3:0]   setup_kind,
  output logic         setup_empty,
  output logic [4:0]   setup_first_column,
  output logic [4:0]   setup_last_column,
  output logic [1:0]   setup_first_row,
  output logic [1:0]   setup_last_row,
  output logic         setup_one_column,
  output logic         setup_one_row,
  output logic [15:0]  setup_tag,
  output logic [48:0]  setup_clear,
  output logic [25:0]  setup_edge_start [3][4],
  output logic [11:0]  setup_edge_a [3],
  output logic [11:0]  setup_edge_b [3],
  output logic [42:0]  setup_depth_start [4],
  output logic [31:0]  setup_depth_a,
  output logic [31:0]  setup_depth_b
);

  // kind: {walk, front, back, opaque}
  localparam int unsigned CONTROL_WIDTH = 86;

  // STAGE FLOW
  // A stage moves when any later stage has a hole or interp takes.
  logic [6:1] stage_valid;
  logic [6:1] stage_ready;
  logic [6:1] stage_load;
  logic [6:1] stage_clk;

  always_comb begin
    for (int i = 1; i <= 6; i++) begin
      stage_ready[i] = take;
      for (int j = i; j <= 6; j++) begin
        stage_ready[i] = stage_ready[i] || !stage_valid[j];
      end
    end
  end

  assign pop = head_valid && stage_ready[1];

  always_comb begin
    stage_load[1] = pop;
    for (int i = 2; i <= 6; i++) begin
      stage_load[i] = stage_valid[i-1] && stage_ready[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 6'd0;
    end else begin
      if (stage_ready[1]) begin
        stage_valid[1] <= head_valid;
      end
      for (int i = 2; i <= 6; i++) begin
        if (stage_ready[i]) begin
          stage_valid[i] <= stage_valid[i-1];
        end
      end
    end
  end

  for (genvar i = 1; i <= 6; i++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[i]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[i])
    );
  end

  assign setup_valid = stage_valid[6];

  // STAGE 1: COMMAND
  logic [254:0] stage1_command;

  always_ff @(posedge stage_clk[1]) begin
    stage1_command <= head_data;
  end

  // STAGE 2: DECODE
  logic [1:0]  command_op;
  logic [4:0]  command_x0;
  logic [4:0]  command_x1;
  logic [4:0]  command_y0;
  logic [4:0]  command_y1;
  logic [27:0] command_z0;
  logic [19:0] command_dzdx;
  logic [19:0] command_dzdy;
  logic [15:0] command_tag;
  logic [4:0]  command_zexp;
  logic [3:0]  slope_shift;
  logic [3:0]  command_kind;
  logic [2:0]  first_row_above;
  logic [2:0]  first_row;
  logic [1:0]  last_row;
  logic        rows_empty;
  logic        empty;
  logic [CONTROL_WIDTH-1:0] control;

  assign command_op = stage1_command[1:0];
  assign command_x0 = stage1_command[6:2];
  assign command_x1 = stage1_command[11:7];
  assign command_y0 = stage1_command[16:12];
  assign command_y1 = stage1_command[21:17];
  assign command_z0 = stage1_command[193:166];
  assign command_dzdx = stage1_command[213:194];
  assign command_dzdy = stage1_command[233:214];
  assign command_tag = stage1_command[249:234];
  assign command_zexp = stage1_command[254:250];

  assign command_kind[0] = (command_op == 2'd0);
  assign command_kind[1] = (command_op == 2'd1);
  assign command_kind[2] = (command_op == 2'd2);
  assign command_kind[3] = (command_op == 2'd3);

  // first lane row: smallest py >= y0 with py mod 8 = lane_id
  assign first_row_above = 3'(({1'b0, command_y0} + 6'd7 - {3'd0, lane_id}) >> 3);
  assign first_row = (command_y0 <= {2'd0, lane_id}) ? 3'd0 : first_row_above;
  assign last_row = 2'((command_y1 - {2'd0, lane_id}) >> 3);
  assign rows_empty = (command_y1 < {2'd0, lane_id}) || (first_row > {1'b0, last_row});
  assign empty = !command_kind[3] && (rows_empty || (command_x0 > command_x1));
  assign slope_shift = (command_zexp > 5'd12) ? 4'd12 : command_zexp[3:0];

  assign control = {
    stage1_command[50:2],
    command_tag,
    (first_row[1:0] == last_row),
    (command_x0 == command_x1),
    last_row,
    first_row[1:0],
    command_x1,
    command_x0,
    empty,
    command_kind
  };

  logic [CONTROL_WIDTH-1:0] stage2_control;
  logic [11:0]              stage2_edge_a [3];
  logic [11:0]              stage2_edge_b [3];
  logic [25:0]              stage2_edge_c [3];
  logic [31:0]              stage2_depth_a;
  logic [31:0]              stage2_depth_b;
  logic [42:0]              stage2_depth_c;
  logic [4:0]               stage2_row;

  always_ff @(posedge stage_clk[2]) begin
    stage2_control <= control;
    for (int e = 0; e < 3; e++) begin
      stage2_edge_a[e] <= stage1_command[22 + 48*e +: 12];
      stage2_edge_b[e] <= stage1_command[34 + 48*e +: 12];
      stage2_edge_c[e] <= {{2{stage1_command[69 + 48*e]}}, stage1_command[46 + 48*e +: 24]};
    end
    stage2_depth_a <= {{12{command_dzdx[19]}}, command_dzdx} << slope_shift;
    stage2_depth_b <= {{12{command_dzdy[19]}}, command_dzdy} << slope_shift;
    stage2_depth_c <= {7'd0, command_z0, 8'd0};
    stage2_row <= {first_row[1:0], lane_id};
  end

  // STAGES 3 TO 6: PLANES
  for (genvar e = 0; e < 3; e++) begin : g_edge
    setup_plane #(
      .COEF_WIDTH  (12),
      .VALUE_WIDTH (26)
    ) u_plane (
      .clk        (clk),
      .scan_en    (scan_en),
      .stage_load (stage_load[6:3]),
      .coef_a     (stage2_edge_a[e]),
      .coef_b     (stage2_edge_b[e]),
      .constant   (stage2_edge_c[e]),
      .column     (stage2_control[9:5]),
      .row        (stage2_row),
      .start      (setup_edge_start[e]),
      .start_a    (setup_edge_a[e]),
      .start_b    (setup_edge_b[e])
    );
  end

  setup_plane #(
    .COEF_WIDTH  (32),
    .VALUE_WIDTH (43)
  ) u_depth_plane (
    .clk        (clk),
    .scan_en    (scan_en),
    .stage_load (stage_load[6:3]),
    .coef_a     (stage2_depth_a),
    .coef_b     (stage2_depth_b),
    .constant   (stage2_depth_c),
    .column     (stage2_control[9:5]),
    .row        (stage2_row),
    .start      (setup_depth_start),
    .start_a    (setup_depth_a),
    .start_b    (setup_depth_b)
  );

  // CONTROL ALONG THE PLANES
  logic [CONTROL_WIDTH-1:0] stage3_control;
  logic [CONTROL_WIDTH-1:0] stage4_control;
  logic [CONTROL_WIDTH-1:0] stage5_control;
  logic [CONTROL_WIDTH-1:0] stage6_control;

  always_ff @(posedge stage_clk[3]) begin
    stage3_control <= stage2_control;
  end

  always_ff @(posedge stage_clk[4]) begin
    stage4_control <= stage3_control;
  end

  always_ff @(posedge stage_clk[5]) begin
    stage5_control <= stage4_control;
  end

  always_ff @(posedge stage_clk[6]) begin
    stage6_control <= stage5_control;
  end

  assign setup_kind = stage6_control[3:0];
  assign setup_empty = stage6_control[4];
  assign setup_first_column = stage6_control[9:5];
  assign setup_last_column = stage6_control[14:10];
  assign setup_first_row = stage6_control[16:15];
  assign setup_last_row = stage6_control[18:17];
  assign setup_one_column = stage6_control[19];
  assign setup_one_row = stage6_control[20];
  assign setup_tag = stage6_control[36:21];
  assign setup_clear = stage6_control[85:37];

endmodule
