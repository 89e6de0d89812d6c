// Depth and stencil read-modify-write with forwarding of the three writes ahead.
module ds_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // PIXEL IN
  input  logic        pixel_valid,
  input  logic [6:0]  pixel_address,
  input  logic        pixel_opaque,
  input  logic        pixel_back,
  input  logic        pixel_front,
  input  logic        pixel_resolve,
  input  logic        pixel_clear,
  input  logic [3:0]  pixel_cover,
  input  logic [23:0] pixel_depth [4],
  input  logic [31:0] clear_word,
  // MACROS
  output logic [6:0]  ds0_raddr,
  output logic        ds0_ren,
  output logic [6:0]  ds0_waddr,
  output logic        ds0_wen,
  output logic [63:0] ds0_wdata,
  input  logic [63:0] ds0_rdata,
  output logic [6:0]  ds1_raddr,
  output logic        ds1_ren,
  output logic [6:0]  ds1_waddr,
  output logic        ds1_wen,
  output logic [63:0] ds1_wdata,
  input  logic [63:0] ds1_rdata,
  // RESULTS
  output logic [3:0]  pass,
  output logic [31:0] read_stencil,
  output logic        resolve_data,
  output logic        busy
);

  // kind: {clear, resolve, front, back, opaque}
  // select: {clear, macro, three ahead, two ahead, one ahead}

  // STAGE 0: READ ADDRESS OUT
  logic        stage0_valid;
  logic [4:0]  stage0_kind;
  logic [3:0]  stage0_cover;
  logic [23:0] stage0_depth [4];
  logic        stage0_clk;

  clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (pixel_valid),
    .test_enable (scan_en),
    .gated_clk   (stage0_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      ds0_ren <= 1'b0;
      ds1_ren <= 1'b0;
    end else begin
      stage0_valid <= pixel_valid;
      ds0_ren <= pixel_valid && !pixel_clear;
      ds1_ren <= pixel_valid && !pixel_clear;
    end
  end

  always_ff @(posedge stage0_clk) begin
    ds0_raddr <= pixel_address;
    ds1_raddr <= pixel_address;
    stage0_kind <= {pixel_clear, pixel_resolve, pixel_front, pixel_back, pixel_opaque};
    stage0_cover <= pixel_cover;
    stage0_depth <= pixel_depth;
  end

  // STAGE 1: MACRO READ
  logic        stage1_valid;
  logic [6:0]  stage1_address;
  logic [4:0]  stage1_kind;
  logic [3:0]  stage1_cover;
  logic [23:0] stage1_depth [4];
  logic        stage1_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage0_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_address <= ds0_raddr;
    stage1_kind <= stage0_kind;
    stage1_cover <= stage0_cover;
    stage1_depth <= stage0_depth;
  end

  // FORWARD SELECT
  // A read misses the writes of the three pixels ahead, and the newest of them is picked
  // a cycle early.
  logic        stage2_valid;
  logic [6:0]  stage2_address;
  logic        ahead2_valid;
  logic [6:0]  ahead2_address;
  logic        hit1;
  logic        hit2;
  logic        hit3;
  logic        walker;
  logic [4:0]  select;

  assign hit1 = stage2_valid && (stage2_address == stage1_address);
  assign hit2 = ds0_wen && (ds0_waddr == stage1_address);
  assign hit3 = ahead2_valid && (ahead2_address == stage1_address);
  assign walker = stage1_kind[3] || stage1_kind[4];

  assign select[0] = !walker && hit1;
  assign select[1] = !walker && !hit1 && hit2;
  assign select[2] = !walker && !hit1 && !hit2 && hit3;
  assign select[3] = !walker && !hit1 && !hit2 && !hit3;
  assign select[4] = walker;

  // STAGE 2: UPDATE
  logic [3:0]  stage2_kind;
  logic [3:0]  stage2_cover;
  logic [23:0] stage2_depth [4];
  logic [4:0]  stage2_select;
  logic        stage2_clk;
  logic        read_clk;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (stage1_valid && !stage1_kind[4]),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage2_address <= stage1_address;
    stage2_kind <= stage1_kind[3:0];
    stage2_cover <= stage1_cover;
    stage2_depth <= stage1_depth;
    stage2_select <= select;
  end

  logic [63:0] read_word0;
  logic [63:0] read_word1;

  // Read data registers
  always_ff @(posedge read_clk) begin
    read_word0 <= ds0_rdata;
    read_word1 <= ds1_rdata;
  end

  // FORWARD STAGES
  logic [63:0] ahead2_word0;
  logic [63:0] ahead2_word1;
  logic [63:0] ahead3_word0;
  logic [63:0] ahead3_word1;
  logic        ahead2_clk;
  logic        ahead3_clk;

  clock_gate u_ahead2_gate (
    .clk         (clk),
    .enable      (ds0_wen),
    .test_enable (scan_en),
    .gated_clk   (ahead2_clk)
  );

  clock_gate u_ahead3_gate (
    .clk         (clk),
    .enable      (ahead2_valid),
    .test_enable (scan_en),
    .gated_clk   (ahead3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead2_valid <= 1'b0;
    end else begin
      ahead2_valid <= ds0_wen;
    end
  end

  always_ff @(posedge ahead2_clk) begin
    ahead2_address <= ds0_waddr;
    ahead2_word0 <= ds0_wdata;
    ahead2_word1 <= ds1_wdata;
  end

  always_ff @(posedge ahead3_clk) begin
    ahead3_word0 <= ahead2_word0;
    ahead3_word1 <= ahead2_word1;
  end

  // UPDATE
  // One-clock loop: forward mux, 24-bit compare, stencil step, result select.
  logic [63:0] old_word [2];
  logic [63:0] new_word [2];
  logic        shadow;

  assign shadow = stage2_kind[1] || stage2_kind[2];

  always_comb begin
    old_word[0] = ({64{stage2_select[0]}} & ds0_wdata)
                | ({64{stage2_select[1]}} & ahead2_word0)
                | ({64{stage2_select[2]}} & ahead3_word0)
                | ({64{stage2_select[3]}} & read_word0)
                | ({64{stage2_select[4]}} & {clear_word, clear_word});
    old_word[1] = ({64{stage2_select[0]}} & ds1_wdata)
                | ({64{stage2_select[1]}} & ahead2_word1)
                | ({64{stage2_select[2]}} & ahead3_word1)
                | ({64{stage2_select[3]}} & read_word1)
                | ({64{stage2_select[4]}} & {clear_word, clear_word});
  end

  for (genvar j = 0; j < 4; j++) begin : g_sample
    logic [23:0] old_depth;
    logic [7:0]  old_stencil;
    logic [7:0]  stencil_up;
    logic [7:0]  stencil_down;
    logic        depth_less_equal;
    logic        fail;
    logic [31:0] result;

    assign old_depth = old_word[j / 2][32 * (j % 2) +: 24];
    assign old_stencil = old_word[j / 2][32 * (j % 2) + 24 +: 8];
    assign stencil_up = old_stencil + 8'd1;
    assign stencil_down = old_stencil - 8'd1;
    assign depth_less_equal = (stage2_depth[j] <= old_depth);
    assign pass[j] = stage2_cover[j] && stage2_kind[0] && depth_less_equal;
    assign fail = stage2_cover[j] && shadow && !depth_less_equal;

    always_comb begin
      if (fail) begin
        result[31:24] = stage2_kind[1] ? stencil_up : stencil_down;
      end else begin
        result[31:24] = old_stencil;
      end
      if (pass[j]) begin
        result[23:0] = stage2_depth[j];
      end else begin
        result[23:0] = old_depth;
      end
    end
  end

  assign new_word[0] = {g_sample[1].result, g_sample[0].result};
  assign new_word[1] = {g_sample[3].result, g_sample[2].result};

  // STAGE 3: WRITE OUT
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ds0_wen <= 1'b0;
      ds1_wen <= 1'b0;
    end else begin
      ds0_wen <= stage2_valid;
      ds1_wen <= stage2_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    ds0_waddr <= stage2_address;
    ds1_waddr <= stage2_address;
    ds0_wdata <= new_word[0];
    ds1_wdata <= new_word[1];
  end

  // STATUS
  assign read_stencil = {read_word1[63:56], read_word1[31:24], read_word0[63:56], read_word0[31:24]};
  assign resolve_data = stage2_valid && stage2_kind[3];
  assign busy = stage0_valid || stage1_valid || stage2_valid || ds0_wen;

endmodule
