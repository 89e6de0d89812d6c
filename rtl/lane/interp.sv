// Incremental walk of a primitive over the lane's pixels, one pixel a clock.
module interp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // SETUP IN
  input  logic         setup_valid,
  output logic         take,
  input  logic [3:0]   setup_kind,
  input  logic         setup_empty,
  input  logic [4:0]   setup_first_column,
  input  logic [4:0]   setup_last_column,
  input  logic [1:0]   setup_first_row,
  input  logic [1:0]   setup_last_row,
  input  logic         setup_one_column,
  input  logic         setup_one_row,
  input  logic [15:0]  setup_tag,
  input  logic [48:0]  setup_clear,
  input  logic [25:0]  setup_edge_start [3][4],
  input  logic [11:0]  setup_edge_a [3],
  input  logic [11:0]  setup_edge_b [3],
  input  logic [42:0]  setup_depth_start [4],
  input  logic [31:0]  setup_depth_a,
  input  logic [31:0]  setup_depth_b,
  // PIXEL OUT
  output logic         pixel_valid,
  output logic [6:0]   pixel_address,
  output logic         pixel_opaque,
  output logic         pixel_back,
  output logic         pixel_front,
  output logic [3:0]   pixel_cover,
  output logic [23:0]  pixel_depth [4],
  output logic [15:0]  pixel_tag,
  // WALK
  output logic         walk_request,
  output logic [48:0]  walk_clear,
  input  logic         walk_done,
  output logic         tag_slot
);

  // kind: {walk, front, back, opaque}
  logic        current_valid;
  logic [3:0]  current_kind;
  logic [4:0]  first_column;
  logic [4:0]  last_column;
  logic [1:0]  last_row;
  logic        one_column;
  logic [15:0] current_tag;
  logic [48:0] current_clear;
  logic [4:0]  column;
  logic [1:0]  row;
  logic        row_end;
  logic        on_last_row;
  logic        last_pixel;

  logic issue;
  logic load;
  logic step;
  logic row_switch;

  // ISSUE CONTROL
  // OPAQUE pixels go only in tag slots: tag reads on one clock parity, writes on the other.
  assign issue = current_valid && !current_kind[3] && (!current_kind[0] || tag_slot);
  assign take = !current_valid || (issue && last_pixel) || (current_kind[3] && walk_done);
  assign load = take && setup_valid;
  assign step = issue && !last_pixel;
  assign row_switch = step && row_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      tag_slot <= 1'b0;
    end else begin
      tag_slot <= !tag_slot;
      if (take) begin
        current_valid <= setup_valid && !setup_empty;
      end
    end
  end

  // CLOCK GATES
  logic item_clk;
  logic walk_clk;
  logic row_clk;

  clock_gate u_item_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (load || step),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (load || row_switch),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // ITEM
  logic [11:0] edge_a [3];
  logic [11:0] edge_b [3];
  logic [31:0] depth_a;
  logic [31:0] depth_b;

  always_ff @(posedge item_clk) begin
    current_kind <= setup_kind;
    first_column <= setup_first_column;
    last_column <= setup_last_column;
    last_row <= setup_last_row;
    one_column <= setup_one_column;
    current_tag <= setup_tag;
    current_clear <= setup_clear;
    edge_a <= setup_edge_a;
    edge_b <= setup_edge_b;
    depth_a <= setup_depth_a;
    depth_b <= setup_depth_b;
  end

  // WALK POSITION
  logic [4:0] column_next;
  logic [1:0] row_next;
  logic       row_end_next;
  logic       on_last_row_next;

  always_comb begin
    if (load) begin
      column_next = setup_first_column;
      row_next = setup_first_row;
      row_end_next = setup_one_column;
      on_last_row_next = setup_one_row;
    end else if (row_end) begin
      column_next = first_column;
      row_next = row + 2'd1;
      row_end_next = one_column;
      on_last_row_next = (row + 2'd1 == last_row);
    end else begin
      column_next = column + 5'd1;
      row_next = row;
      row_end_next = (column + 5'd1 == last_column);
      on_last_row_next = on_last_row;
    end
  end

  always_ff @(posedge walk_clk) begin
    column <= column_next;
    row <= row_next;
    row_end <= row_end_next;
    on_last_row <= on_last_row_next;
    last_pixel <= row_end_next && on_last_row_next;
  end

  // STEPS
  // x step 16 sample units, row step 128 (eight pixel rows)
  logic [25:0] edge_step_x [3];
  logic [25:0] edge_step_y [3];
  logic [42:0] depth_step_x;
  logic [42:0] depth_step_y;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      edge_step_x[e] = {{10{edge_a[e][11]}}, edge_a[e], 4'd0};
      edge_step_y[e] = {{7{edge_b[e][11]}}, edge_b[e], 7'd0};
    end
  end

  assign depth_step_x = {{7{depth_a[31]}}, depth_a, 4'd0};
  assign depth_step_y = {{4{depth_b[31]}}, depth_b, 7'd0};

  // ACCUMULATORS
  logic [25:0] edge_value [3][4];
  logic [25:0] edge_row [3][4];
  logic [42:0] depth_value [4];
  logic [42:0] depth_row [4];
  logic [25:0] edge_value_plus [3][4];
  logic [25:0] edge_row_plus [3][4];
  logic [42:0] depth_value_plus [4];
  logic [42:0] depth_row_plus [4];

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      for (int s = 0; s < 4; s++) begin
        edge_value_plus[e][s] = edge_value[e][s] + edge_step_x[e];
        edge_row_plus[e][s] = edge_row[e][s] + edge_step_y[e];
      end
    end
    for (int s = 0; s < 4; s++) begin
      depth_value_plus[s] = depth_value[s] + depth_step_x;
      depth_row_plus[s] = depth_row[s] + depth_step_y;
    end
  end

  always_ff @(posedge walk_clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int e = 0; e < 3; e++) begin
        if (load) begin
          edge_value[e][s] <= setup_edge_start[e][s];
        end else if (row_end) begin
          edge_value[e][s] <= edge_row_plus[e][s];
        end else begin
          edge_value[e][s] <= edge_value_plus[e][s];
        end
      end
      if (load) begin
        depth_value[s] <= setup_depth_start[s];
      end else if (row_end) begin
        depth_value[s] <= depth_row_plus[s];
      end else begin
        depth_value[s] <= depth_value_plus[s];
      end
    end
  end

  always_ff @(posedge row_clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int e = 0; e < 3; e++) begin
        edge_row[e][s] <= load ? setup_edge_start[e][s] : edge_row_plus[e][s];
      end
      depth_row[s] <= load ? setup_depth_start[s] : depth_row_plus[s];
    end
  end

  // PIXEL OUT
  // depth = clamp(floor(zf / 4096), 0, 2^24 - 1)
  assign pixel_valid = issue;
  assign pixel_address = {row, column};
  assign pixel_opaque = current_kind[0];
  assign pixel_back = current_kind[1];
  assign pixel_front = current_kind[2];
  assign pixel_tag = current_tag;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pixel_cover[s] = !edge_value[0][s][25] && !edge_value[1][s][25] && !edge_value[2][s][25];
      if (depth_value[s][42]) begin
        pixel_depth[s] = 24'd0;
      end else if (depth_value[s][41:36] != 6'd0) begin
        pixel_depth[s] = 24'hFF_FFFF;
      end else begin
        pixel_depth[s] = depth_value[s][35:12];
      end
    end
  end

  // WALK REQUEST
  assign walk_request = current_valid && current_kind[3];
  assign walk_clear = current_clear;

  // ASSERTIONS
  // A random start may hold any state, so the checks below wait for the first reset.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // DR-11: shadow work issues a pixel every clock, across primitives too.
  shadow_every_clock: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (current_valid && (current_kind[2:1] != 2'd0)) |-> issue)
    else $error("interp: shadow pixel held back");

  shadow_no_bubble: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (issue && last_pixel && (current_kind[2:1] != 2'd0) && setup_valid && !setup_empty
     && (setup_kind[2:1] != 2'd0)) |=> issue)
    else $error("interp: bubble between shadow primitives");

endmodule
