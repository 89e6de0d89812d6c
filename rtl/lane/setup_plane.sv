// Start values of one plane at the four samples of the lane's first pixel.
module setup_plane #(
  parameter int unsigned COEF_WIDTH  = 12,
  parameter int unsigned VALUE_WIDTH = 26
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [6:3]             stage_load,
  input  logic [COEF_WIDTH-1:0]  coef_a,
  input  logic [COEF_WIDTH-1:0]  coef_b,
  input  logic [VALUE_WIDTH-1:0] constant,
  input  logic [4:0]             column,
  input  logic [4:0]             row,
  output logic [VALUE_WIDTH-1:0] start [4],
  output logic [COEF_WIDTH-1:0]  start_a,
  output logic [COEF_WIDTH-1:0]  start_b
);

  // Products of a 5-bit position and sample offsets up to 24 times a coefficient.
  localparam int unsigned PRODUCT_WIDTH = COEF_WIDTH + 5;
  localparam int unsigned EXTEND_WIDTH = VALUE_WIDTH - PRODUCT_WIDTH - 4;

  logic [6:3] stage_clk;

  for (genvar i = 3; i <= 6; i++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[i]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[i])
    );
  end

  // STAGE 3: PARTIAL PRODUCTS
  logic [PRODUCT_WIDTH-1:0] a_wide;
  logic [PRODUCT_WIDTH-1:0] b_wide;
  logic [COEF_WIDTH-1:0]    stage3_a;
  logic [COEF_WIDTH-1:0]    stage3_b;
  logic [VALUE_WIDTH-1:0]   stage3_constant;
  logic                     stage3_column_top;
  logic                     stage3_row_top;
  logic [PRODUCT_WIDTH-1:0] a_low;
  logic [PRODUCT_WIDTH-1:0] a_mid;
  logic [PRODUCT_WIDTH-1:0] b_low;
  logic [PRODUCT_WIDTH-1:0] b_mid;
  logic [PRODUCT_WIDTH-1:0] a_times6;
  logic [PRODUCT_WIDTH-1:0] a_times10;
  logic [PRODUCT_WIDTH-1:0] a_times14;
  logic [PRODUCT_WIDTH-1:0] b_times6;
  logic [PRODUCT_WIDTH-1:0] b_times10;
  logic [PRODUCT_WIDTH-1:0] b_times14;

  assign a_wide = {{5{coef_a[COEF_WIDTH-1]}}, coef_a};
  assign b_wide = {{5{coef_b[COEF_WIDTH-1]}}, coef_b};

  always_ff @(posedge stage_clk[3]) begin
    stage3_a <= coef_a;
    stage3_b <= coef_b;
    stage3_constant <= constant;
    stage3_column_top <= column[4];
    stage3_row_top <= row[4];
    a_low <= (column[0] ? a_wide : '0) + (column[1] ? (a_wide << 1) : '0);
    a_mid <= (column[2] ? a_wide : '0) + (column[3] ? (a_wide << 1) : '0);
    b_low <= (row[0] ? b_wide : '0) + (row[1] ? (b_wide << 1) : '0);
    b_mid <= (row[2] ? b_wide : '0) + (row[3] ? (b_wide << 1) : '0);
    a_times6 <= (a_wide << 2) + (a_wide << 1);
    a_times10 <= (a_wide << 3) + (a_wide << 1);
    a_times14 <= (a_wide << 4) - (a_wide << 1);
    b_times6 <= (b_wide << 2) + (b_wide << 1);
    b_times10 <= (b_wide << 3) + (b_wide << 1);
    b_times14 <= (b_wide << 4) - (b_wide << 1);
  end

  // STAGE 4: PRODUCTS AND OFFSETS
  // Sample offsets x 6, 14, 2, 10 and y 2, 6, 10, 14.
  logic [PRODUCT_WIDTH-1:0] stage3_a_wide;
  logic [PRODUCT_WIDTH-1:0] stage3_b_wide;
  logic [COEF_WIDTH-1:0]    stage4_a;
  logic [COEF_WIDTH-1:0]    stage4_b;
  logic [VALUE_WIDTH-1:0]   stage4_constant;
  logic [PRODUCT_WIDTH-1:0] a_product;
  logic [PRODUCT_WIDTH-1:0] b_product;
  logic [PRODUCT_WIDTH-1:0] stage4_offset [4];

  assign stage3_a_wide = {{5{stage3_a[COEF_WIDTH-1]}}, stage3_a};
  assign stage3_b_wide = {{5{stage3_b[COEF_WIDTH-1]}}, stage3_b};

  always_ff @(posedge stage_clk[4]) begin
    stage4_a <= stage3_a;
    stage4_b <= stage3_b;
    stage4_constant <= stage3_constant;
    a_product <= a_low + (a_mid << 2) + (stage3_column_top ? (stage3_a_wide << 4) : '0);
    b_product <= b_low + (b_mid << 2) + (stage3_row_top ? (stage3_b_wide << 4) : '0);
    stage4_offset[0] <= a_times6 + (stage3_b_wide << 1);
    stage4_offset[1] <= a_times14 + b_times6;
    stage4_offset[2] <= (stage3_a_wide << 1) + b_times10;
    stage4_offset[3] <= a_times10 + b_times14;
  end

  // STAGE 5: FIRST PIXEL BASE
  logic [VALUE_WIDTH-1:0]   a_scaled;
  logic [VALUE_WIDTH-1:0]   b_scaled;
  logic [COEF_WIDTH-1:0]    stage5_a;
  logic [COEF_WIDTH-1:0]    stage5_b;
  logic [VALUE_WIDTH-1:0]   base;
  logic [PRODUCT_WIDTH-1:0] stage5_offset [4];

  assign a_scaled = {{EXTEND_WIDTH{a_product[PRODUCT_WIDTH-1]}}, a_product, 4'd0};
  assign b_scaled = {{EXTEND_WIDTH{b_product[PRODUCT_WIDTH-1]}}, b_product, 4'd0};

  always_ff @(posedge stage_clk[5]) begin
    stage5_a <= stage4_a;
    stage5_b <= stage4_b;
    base <= stage4_constant + a_scaled + b_scaled;
    stage5_offset <= stage4_offset;
  end

  // STAGE 6: SAMPLE STARTS
  always_ff @(posedge stage_clk[6]) begin
    start_a <= stage5_a;
    start_b <= stage5_b;
    for (int s = 0; s < 4; s++) begin
      start[s] <= base + {{(VALUE_WIDTH-PRODUCT_WIDTH){stage5_offset[s][PRODUCT_WIDTH-1]}}, stage5_offset[s]};
    end
  end

endmodule
