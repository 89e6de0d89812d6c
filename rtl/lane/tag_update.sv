// Tag read-merge-write through the single-port macro at a two-clock pitch.
module tag_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // PIXEL IN
  input  logic        pixel_valid,
  input  logic [6:0]  pixel_address,
  input  logic        pixel_read,
  input  logic        pixel_opaque,
  input  logic        pixel_walker,
  input  logic [15:0] pixel_tag,
  input  logic [15:0] clear_tag,
  input  logic [3:0]  pass,
  // MACRO
  output logic [6:0]  tag_addr,
  output logic        tag_ce,
  output logic        tag_we,
  output logic [63:0] tag_wdata,
  input  logic [63:0] tag_rdata,
  // RESULTS
  output logic [63:0] read_word,
  output logic        busy
);

  // Every tag pixel writes, and OPAQUE and RESOLVE pixels read first. Reads go out on one
  // clock parity and writes, three clocks later, on the other.

  // STAGE 0
  logic        stage0_valid;
  logic        stage0_read;
  logic        stage0_opaque;
  logic        stage0_walker;
  logic [6:0]  stage0_address;
  logic [15:0] stage0_tag;
  logic        stage0_clk;

  clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (pixel_valid),
    .test_enable (scan_en),
    .gated_clk   (stage0_clk)
  );

  always_ff @(posedge stage0_clk) begin
    stage0_read <= pixel_read;
    stage0_opaque <= pixel_opaque;
    stage0_walker <= pixel_walker;
    stage0_address <= pixel_address;
    stage0_tag <= pixel_tag;
  end

  // STAGE 1
  logic        stage1_valid;
  logic        stage1_read;
  logic        stage1_opaque;
  logic        stage1_walker;
  logic [6:0]  stage1_address;
  logic [15:0] stage1_tag;
  logic        stage1_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage0_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_read <= stage0_read;
    stage1_opaque <= stage0_opaque;
    stage1_walker <= stage0_walker;
    stage1_address <= stage0_address;
    stage1_tag <= stage0_tag;
  end

  // FORWARD SELECT
  // The write now in the port register is the pixel two clocks ahead, unseen by this read.
  logic forward;

  assign forward = stage1_opaque && tag_ce && tag_we && (tag_addr == stage1_address);

  // STAGE 2
  logic        stage2_valid;
  logic        stage2_walker;
  logic        stage2_forward;
  logic [6:0]  stage2_address;
  logic [15:0] stage2_tag;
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
    .enable      (stage1_valid && stage1_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_walker <= stage1_walker;
    stage2_forward <= forward;
    stage2_address <= stage1_address;
    stage2_tag <= stage1_tag;
  end

  // Read data register
  always_ff @(posedge read_clk) begin
    read_word <= tag_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage0_valid <= pixel_valid;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // MERGE
  logic [63:0] old_tags;
  logic [63:0] new_tags;

  always_comb begin
    if (stage2_walker) begin
      old_tags = {4{clear_tag}};
    end else if (stage2_forward) begin
      old_tags = tag_wdata;
    end else begin
      old_tags = read_word;
    end
    for (int s = 0; s < 4; s++) begin
      new_tags[16 * s +: 16] = pass[s] ? stage2_tag : old_tags[16 * s +: 16];
    end
  end

  // PORT
  logic read_now;
  logic write_now;
  logic port_clk;
  logic data_clk;

  assign read_now = pixel_valid && pixel_read;
  assign write_now = stage2_valid;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (read_now || write_now),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_ce <= 1'b0;
      tag_we <= 1'b0;
    end else begin
      tag_ce <= read_now || write_now;
      tag_we <= write_now;
    end
  end

  always_ff @(posedge port_clk) begin
    tag_addr <= read_now ? pixel_address : stage2_address;
  end

  always_ff @(posedge data_clk) begin
    tag_wdata <= new_tags;
  end

  assign busy = stage0_valid || stage1_valid || stage2_valid || (tag_ce && tag_we);

  // ASSERTIONS
  // A random start may hold any state, so the checks below wait for the first reset.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  tag_port_free: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(read_now && write_now))
    else $error("tag_update: read and write meet at the tag port");

endmodule
