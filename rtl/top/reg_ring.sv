// Register ring node with the configuration and status registers.
module reg_ring #(
  parameter logic [7:0] RING_NODE = 8'h2A
) (
  input  logic        clk,              // ring clock root
  input  logic        rst_n,            // falls at once with the pin, used synchronously
  input  logic        reset_released,   // low at once with the pin, gates the output
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  output logic        enable,
  output logic [23:0] clear_depth,
  output logic [7:0]  clear_stencil,
  output logic [15:0] clear_tag,
  output logic        config_write,     // a write to one of registers 0 to 3

  input  logic        status_capture,
  input  logic [1:0]  status_bits,
  input  logic [31:0] prim_count,
  input  logic [31:0] tile_count
);

  localparam logic [31:0] BLOCK_ID = 32'h45535A01;

  logic [23:0] write_value;
  logic [5:0]  flit_addr;
  logic        flit_response;
  logic        flit_write;
  logic [7:0]  flit_node;
  logic        served;
  logic        write_hit;
  logic [31:0] read_value;
  logic [47:0] next_flit;

  logic        enable_q;
  logic [23:0] clear_depth_q;
  logic [7:0]  clear_stencil_q;
  logic [15:0] clear_tag_q;
  logic [1:0]  status_q;
  logic [31:0] prim_count_q;
  logic [31:0] tile_count_q;
  logic [3:0]  config_clk;
  logic        status_clk;
  logic        flit_clk;
  logic        out_valid_q;
  logic [47:0] out_data_q;

  // FLIT DECODE
  assign write_value = ring_in_data[23:0];
  assign flit_addr = ring_in_data[37:32];
  assign flit_response = ring_in_data[38];
  assign flit_write = ring_in_data[39];
  assign flit_node = ring_in_data[47:40];
  assign served = ring_in_valid & (flit_node == RING_NODE) & !flit_response;
  assign write_hit = served & flit_write;
  assign config_write = write_hit & (flit_addr[5:2] == 4'd0);

  // CONFIGURATION REGISTERS
  // Each gate opens during reset too, so the registers take their reset values.
  for (genvar r = 0; r < 4; r++) begin : g_config_gate
    clock_gate u_config_gate (
      .clk         (clk),
      .enable      ((write_hit & (flit_addr == 6'(r))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (config_clk[r])
    );
  end

  always_ff @(posedge config_clk[0]) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= write_value[0];
    end
  end

  always_ff @(posedge config_clk[1]) begin
    if (!rst_n) begin
      clear_depth_q <= 24'hFFFFFF;
    end else begin
      clear_depth_q <= write_value;
    end
  end

  always_ff @(posedge config_clk[2]) begin
    if (!rst_n) begin
      clear_stencil_q <= 8'd0;
    end else begin
      clear_stencil_q <= write_value[7:0];
    end
  end

  always_ff @(posedge config_clk[3]) begin
    if (!rst_n) begin
      clear_tag_q <= 16'd0;
    end else begin
      clear_tag_q <= write_value[15:0];
    end
  end

  assign enable = enable_q;
  assign clear_depth = clear_depth_q;
  assign clear_stencil = clear_stencil_q;
  assign clear_tag = clear_tag_q;

  // STATUS COPIES
  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_capture | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      status_q <= 2'd0;
      prim_count_q <= 32'd0;
      tile_count_q <= 32'd0;
    end else begin
      status_q <= status_bits;
      prim_count_q <= prim_count;
      tile_count_q <= tile_count;
    end
  end

  // READ MUX
  always_comb begin
    read_value = 32'd0;
    case (flit_addr)
      6'h00: read_value[0] = enable_q;
      6'h01: read_value[23:0] = clear_depth_q;
      6'h02: read_value[7:0] = clear_stencil_q;
      6'h03: read_value[15:0] = clear_tag_q;
      6'h04: read_value[1:0] = status_q;
      6'h05: read_value = prim_count_q;
      6'h06: read_value = tile_count_q;
      6'h07: read_value = BLOCK_ID;
      default: read_value = 32'd0;
    endcase
  end

  // OUTPUT FLIT
  always_comb begin
    next_flit = ring_in_data;
    if (served) begin
      next_flit[38] = 1'b1;
      if (!flit_write) begin
        next_flit[31:0] = read_value;
      end
    end
  end

  clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    out_data_q <= next_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= ring_in_valid;
    end
  end

  assign ring_out_valid = out_valid_q & reset_released;
  assign ring_out_data = out_data_q;

endmodule
