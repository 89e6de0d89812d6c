// Top level of estampie-zs.
module estampie #(
  parameter logic [7:0] RING_NODE = 8'h2A
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [40:0]  scan_in,
  output logic [40:0]  scan_out,

  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [255:0] prim_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [383:0] res_data,
  output logic         res_last,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data
);

  logic         clk_root;
  logic         ring_clk_root;
  logic         reset_released;
  logic         prim_released;
  logic         res_released;
  logic         ring_reset_n;
  logic         ring_released;
  logic         top_rst_n_q;
  logic         top_rst_n;

  logic         config_valid;
  logic [23:0]  clear_depth;
  logic [7:0]   clear_stencil;
  logic [15:0]  clear_tag;
  logic         ring_enable;
  logic [23:0]  ring_clear_depth;
  logic [7:0]   ring_clear_stencil;
  logic [15:0]  ring_clear_tag;
  logic         config_write;

  logic         running;
  logic         bbox_error;
  logic [31:0]  prim_count;
  logic [31:0]  tile_count;
  logic         status_capture;
  logic [1:0]   held_status_bits;
  logic [31:0]  held_prim_count;
  logic [31:0]  held_tile_count;

  logic [7:0]   issue_valid;
  logic [255:0] issue_data;
  logic         entry_credit;
  logic [7:0]   entry_valid;
  logic [383:0] entry_data;

  logic [3:0]   west_cmd_valid;         // lanes 1, 5, 0, 4
  logic [3:0]   east_cmd_valid;         // lanes 2, 6, 3, 7
  logic [1:0]   west_outer_cmd_valid;   // lanes 0, 4
  logic [1:0]   east_outer_cmd_valid;   // lanes 3, 7
  logic [1:0]   west_outer_entry_valid;
  logic [1:0]   east_outer_entry_valid;
  logic [95:0]  west_outer_entry_data;
  logic [95:0]  east_outer_entry_data;
  logic [3:0]   west_entry_valid;
  logic [3:0]   east_entry_valid;
  logic [191:0] west_entry_data;
  logic [191:0] east_entry_data;

  logic [3:0]   column_rst_n;
  logic [3:0]   lane_rst_n;
  logic [255:0] column_cmd_data [4];
  logic [3:0]   column_res_credit;

  logic [7:0]   lane_cmd_valid;
  logic [7:0]   lane_cmd_credit;
  logic [7:0]   lane_res_valid;
  logic [47:0]  lane_res_data [8];

  logic [6:0]   ds0_raddr [8];
  logic [7:0]   ds0_ren;
  logic [6:0]   ds0_waddr [8];
  logic [7:0]   ds0_wen;
  logic [63:0]  ds0_wdata [8];
  logic [63:0]  ds0_rdata [8];
  logic [6:0]   ds1_raddr [8];
  logic [7:0]   ds1_ren;
  logic [6:0]   ds1_waddr [8];
  logic [7:0]   ds1_wen;
  logic [63:0]  ds1_wdata [8];
  logic [63:0]  ds1_rdata [8];
  logic [6:0]   tag_addr [8];
  logic [7:0]   tag_ce;
  logic [7:0]   tag_we;
  logic [63:0]  tag_wdata [8];
  logic [63:0]  tag_rdata [8];

  // CLOCK ROOTS
  clock_mux u_clk_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_root)
  );

  clock_mux u_ring_clk_mux (
    .clk       (ring_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ring_clk_root)
  );

  // RESETS
  reset_sync u_reset_sync (
    .clk            (clk_root),
    .rst_n_in       (rst_n),
    .test_mode      (test_mode),
    .rst_n_out      (reset_released),
    .synchronized_n ()
  );

  // The handshake outputs are gated by synchronizers of their own, placed near their
  // pins, so the gate is reached from the pin only through an asynchronous clear and
  // the released reset does not cross a tile within the output budget.
  reset_sync u_prim_reset_sync (
    .clk            (clk_root),
    .rst_n_in       (rst_n),
    .test_mode      (test_mode),
    .rst_n_out      (),
    .synchronized_n (prim_released)
  );

  reset_sync u_res_reset_sync (
    .clk            (clk_root),
    .rst_n_in       (rst_n),
    .test_mode      (test_mode),
    .rst_n_out      (),
    .synchronized_n (res_released)
  );

  reset_sync u_ring_reset_sync (
    .clk            (ring_clk_root),
    .rst_n_in       (ring_rst_n),
    .test_mode      (test_mode),
    .rst_n_out      (ring_reset_n),
    .synchronized_n (ring_released)
  );

  // Only the release is pipelined, one cycle for the top units and one or two more
  // through the column stages for the lanes. The synchronizer output also cuts each
  // pipelined reset, so that it asserts at once and is known from the first edge.
  always_ff @(posedge clk_root) begin
    top_rst_n_q <= reset_released;
  end

  assign top_rst_n = top_rst_n_q & reset_released;
  assign lane_rst_n = column_rst_n & {4{reset_released}};

  // DISTRIBUTOR
  distributor u_distributor (
    .clk            (clk_root),
    .rst_n          (top_rst_n),
    .reset_released (prim_released),
    .scan_en        (scan_en),
    .prim_valid     (prim_valid),
    .prim_ready     (prim_ready),
    .prim_data      (prim_data),
    .config_valid   (config_valid),
    .clear_depth    (clear_depth),
    .clear_stencil  (clear_stencil),
    .clear_tag      (clear_tag),
    .lane_credit    (lane_cmd_credit),
    .issue_valid    (issue_valid),
    .issue_data     (issue_data),
    .running        (running),
    .bbox_error     (bbox_error),
    .prim_count     (prim_count)
  );

  // COLUMN STAGES
  // Columns 1 and 2 sit next to the spine centre and carry the lanes of the
  // outer columns 0 and 3 as well.
  bcast_stage #(
    .LANES (4)
  ) u_bcast_1 (
    .clk             (clk_root),
    .rst_n           (top_rst_n),
    .rst_n_out       (column_rst_n[1]),
    .scan_en         (scan_en),
    .cmd_valid_in    ({issue_valid[4], issue_valid[0], issue_valid[5], issue_valid[1]}),
    .cmd_data_in     (issue_data),
    .res_credit_in   (entry_credit),
    .cmd_valid_out   (west_cmd_valid),
    .cmd_data_out    (column_cmd_data[1]),
    .res_credit_out  (column_res_credit[1]),
    .entry_valid_in  ({west_outer_entry_valid, lane_res_valid[5], lane_res_valid[1]}),
    .entry_data_in   ({west_outer_entry_data, lane_res_data[5], lane_res_data[1]}),
    .entry_valid_out (west_entry_valid),
    .entry_data_out  (west_entry_data)
  );

  bcast_stage #(
    .LANES (2)
  ) u_bcast_0 (
    .clk             (clk_root),
    .rst_n           (lane_rst_n[1]),
    .rst_n_out       (column_rst_n[0]),
    .scan_en         (scan_en),
    .cmd_valid_in    (west_cmd_valid[3:2]),
    .cmd_data_in     (column_cmd_data[1]),
    .res_credit_in   (column_res_credit[1]),
    .cmd_valid_out   (west_outer_cmd_valid),
    .cmd_data_out    (column_cmd_data[0]),
    .res_credit_out  (column_res_credit[0]),
    .entry_valid_in  ({lane_res_valid[4], lane_res_valid[0]}),
    .entry_data_in   ({lane_res_data[4], lane_res_data[0]}),
    .entry_valid_out (west_outer_entry_valid),
    .entry_data_out  (west_outer_entry_data)
  );

  bcast_stage #(
    .LANES (4)
  ) u_bcast_2 (
    .clk             (clk_root),
    .rst_n           (top_rst_n),
    .rst_n_out       (column_rst_n[2]),
    .scan_en         (scan_en),
    .cmd_valid_in    ({issue_valid[7], issue_valid[3], issue_valid[6], issue_valid[2]}),
    .cmd_data_in     (issue_data),
    .res_credit_in   (entry_credit),
    .cmd_valid_out   (east_cmd_valid),
    .cmd_data_out    (column_cmd_data[2]),
    .res_credit_out  (column_res_credit[2]),
    .entry_valid_in  ({east_outer_entry_valid, lane_res_valid[6], lane_res_valid[2]}),
    .entry_data_in   ({east_outer_entry_data, lane_res_data[6], lane_res_data[2]}),
    .entry_valid_out (east_entry_valid),
    .entry_data_out  (east_entry_data)
  );

  bcast_stage #(
    .LANES (2)
  ) u_bcast_3 (
    .clk             (clk_root),
    .rst_n           (lane_rst_n[2]),
    .rst_n_out       (column_rst_n[3]),
    .scan_en         (scan_en),
    .cmd_valid_in    (east_cmd_valid[3:2]),
    .cmd_data_in     (column_cmd_data[2]),
    .res_credit_in   (column_res_credit[2]),
    .cmd_valid_out   (east_outer_cmd_valid),
    .cmd_data_out    (column_cmd_data[3]),
    .res_credit_out  (column_res_credit[3]),
    .entry_valid_in  ({lane_res_valid[7], lane_res_valid[3]}),
    .entry_data_in   ({lane_res_data[7], lane_res_data[3]}),
    .entry_valid_out (east_outer_entry_valid),
    .entry_data_out  (east_outer_entry_data)
  );

  assign lane_cmd_valid = {east_outer_cmd_valid[1], east_cmd_valid[1], west_cmd_valid[1], west_outer_cmd_valid[1],
                           east_outer_cmd_valid[0], east_cmd_valid[0], west_cmd_valid[0], west_outer_cmd_valid[0]};

  assign entry_valid = {east_entry_valid[3], east_entry_valid[1], west_entry_valid[1], west_entry_valid[3],
                        east_entry_valid[2], east_entry_valid[0], west_entry_valid[0], west_entry_valid[2]};

  assign entry_data = {east_entry_data[191:144], east_entry_data[95:48], west_entry_data[95:48], west_entry_data[191:144],
                       east_entry_data[143:96], east_entry_data[47:0], west_entry_data[47:0], west_entry_data[143:96]};

  // RESOLVE
  resolve u_resolve (
    .clk            (clk_root),
    .rst_n          (top_rst_n),
    .reset_released (res_released),
    .scan_en        (scan_en),
    .entry_valid    (entry_valid),
    .entry_data     (entry_data),
    .entry_credit   (entry_credit),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .tile_count     (tile_count)
  );

  // REGISTER RING
  reg_ring #(
    .RING_NODE (RING_NODE)
  ) u_reg_ring (
    .clk            (ring_clk_root),
    .rst_n          (ring_reset_n),
    .reset_released (ring_released),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .enable         (ring_enable),
    .clear_depth    (ring_clear_depth),
    .clear_stencil  (ring_clear_stencil),
    .clear_tag      (ring_clear_tag),
    .config_write   (config_write),
    .status_capture (status_capture),
    .status_bits    (held_status_bits),
    .prim_count     (held_prim_count),
    .tile_count     (held_tile_count)
  );

  // CROSSINGS
  config_crossing u_config_crossing (
    .scan_en            (scan_en),
    .ring_clk           (ring_clk_root),
    .ring_rst_n         (ring_reset_n),
    .enable             (ring_enable),
    .ring_clear_depth   (ring_clear_depth),
    .ring_clear_stencil (ring_clear_stencil),
    .ring_clear_tag     (ring_clear_tag),
    .config_write       (config_write),
    .clk                (clk_root),
    .rst_n              (top_rst_n),
    .config_valid       (config_valid),
    .clear_depth        (clear_depth),
    .clear_stencil      (clear_stencil),
    .clear_tag          (clear_tag)
  );

  status_crossing u_status_crossing (
    .scan_en          (scan_en),
    .clk              (clk_root),
    .rst_n            (top_rst_n),
    .status_bits      ({bbox_error, running}),
    .prim_count       (prim_count),
    .tile_count       (tile_count),
    .ring_clk         (ring_clk_root),
    .ring_rst_n       (ring_reset_n),
    .capture          (status_capture),
    .held_status_bits (held_status_bits),
    .held_prim_count  (held_prim_count),
    .held_tile_count  (held_tile_count)
  );

  // LANES
  // Lane k sits in column k mod 4, upper row for k < 4. Its SRAM ports go
  // straight to its three macros, because the lane registers both sides.

  lane u_lane_0 (
    .clk        (clk_root),
    .rst_n      (lane_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .lane_id    (3'd0),
    .cmd_valid  (lane_cmd_valid[0]),
    .cmd_data   (column_cmd_data[0]),
    .cmd_credit (lane_cmd_credit[0]),
    .res_valid  (lane_res_valid[0]),
    .res_data   (lane_res_data[0]),
    .res_credit (column_res_credit[0]),
    .ds0_raddr  (ds0_raddr[0]),
    .ds0_ren    (ds0_ren[0]),
    .ds0_waddr  (ds0_waddr[0]),
    .ds0_wen    (ds0_wen[0]),
    .ds0_wdata  (ds0_wdata[0]),
    .ds0_rdata  (ds0_rdata[0]),
    .ds1_raddr  (ds1_raddr[0]),
    .ds1_ren    (ds1_ren[0]),
    .ds1_waddr  (ds1_waddr[0]),
    .ds1_wen    (ds1_wen[0]),
    .ds1_wdata  (ds1_wdata[0]),
    .ds1_rdata  (ds1_rdata[0]),
    .tag_addr   (tag_addr[0]),
    .tag_ce     (tag_ce[0]),
    .tag_we     (tag_we[0]),
    .tag_wdata  (tag_wdata[0]),
    .tag_rdata  (tag_rdata[0])
  );

  ds_ram u_ds0_ram_0 (
    .clk   (clk_root),
    .ren   (ds0_ren[0]),
    .raddr (ds0_raddr[0]),
    .rdata (ds0_rdata[0]),
    .wen   (ds0_wen[0]),
    .waddr (ds0_waddr[0]),
    .wdata (ds0_wdata[0])
  );

  ds_ram u_ds1_ram_0 (
    .clk   (clk_root),
    .ren   (ds1_ren[0]),
    .raddr (ds1_raddr[0]),
    .rdata (ds1_rdata[0]),
    .wen   (ds1_wen[0]),
    .waddr (ds1_waddr[0]),
    .wdata (ds1_wdata[0])
  );

  tag_ram u_tag_ram_0 (
    .clk   (clk_root),
    .ce    (tag_ce[0]),
    .we    (tag_we[0]),
    .addr  (tag_addr[0]),
    .wdata (tag_wdata[0]),
    .rdata (tag_rdata[0])
  );

  lane u_lane_1 (
    .clk        (clk_root),
    .rst_n      (lane_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .lane_id    (3'd1),
    .cmd_valid  (lane_cmd_valid[1]),
    .cmd_data   (column_cmd_data[1]),
    .cmd_credit (lane_cmd_credit[1]),
    .res_valid  (lane_res_valid[1]),
    .res_data   (lane_res_data[1]),
    .res_credit (column_res_credit[1]),
    .ds0_raddr  (ds0_raddr[1]),
    .ds0_ren    (ds0_ren[1]),
    .ds0_waddr  (ds0_waddr[1]),
    .ds0_wen    (ds0_wen[1]),
    .ds0_wdata  (ds0_wdata[1]),
    .ds0_rdata  (ds0_rdata[1]),
    .ds1_raddr  (ds1_raddr[1]),
    .ds1_ren    (ds1_ren[1]),
    .ds1_waddr  (ds1_waddr[1]),
    .ds1_wen    (ds1_wen[1]),
    .ds1_wdata  (ds1_wdata[1]),
    .ds1_rdata  (ds1_rdata[1]),
    .tag_addr   (tag_addr[1]),
    .tag_ce     (tag_ce[1]),
    .tag_we     (tag_we[1]),
    .tag_wdata  (tag_wdata[1]),
    .tag_rdata  (tag_rdata[1])
  );

  ds_ram u_ds0_ram_1 (
    .clk   (clk_root),
    .ren   (ds0_ren[1]),
    .raddr (ds0_raddr[1]),
    .rdata (ds0_rdata[1]),
    .wen   (ds0_wen[1]),
    .waddr (ds0_waddr[1]),
    .wdata (ds0_wdata[1])
  );

  ds_ram u_ds1_ram_1 (
    .clk   (clk_root),
    .ren   (ds1_ren[1]),
    .raddr (ds1_raddr[1]),
    .rdata (ds1_rdata[1]),
    .wen   (ds1_wen[1]),
    .waddr (ds1_waddr[1]),
    .wdata (ds1_wdata[1])
  );

  tag_ram u_tag_ram_1 (
    .clk   (clk_root),
    .ce    (tag_ce[1]),
    .we    (tag_we[1]),
    .addr  (tag_addr[1]),
    .wdata (tag_wdata[1]),
    .rdata (tag_rdata[1])
  );

  lane u_lane_2 (
    .clk        (clk_root),
    .rst_n      (lane_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .lane_id    (3'd2),
    .cmd_valid  (lane_cmd_valid[2]),
    .cmd_data   (column_cmd_data[2]),
    .cmd_credit (lane_cmd_credit[2]),
    .res_valid  (lane_res_valid[2]),
    .res_data   (lane_res_data[2]),
    .res_credit (column_res_credit[2]),
    .ds0_raddr  (ds0_raddr[2]),
    .ds0_ren    (ds0_ren[2]),
    .ds0_waddr  (ds0_waddr[2]),
    .ds0_wen    (ds0_wen[2]),
    .ds0_wdata  (ds0_wdata[2]),
    .ds0_rdata  (ds0_rdata[2]),
    .ds1_raddr  (ds1_raddr[2]),
    .ds1_ren    (ds1_ren[2]),
    .ds1_waddr  (ds1_waddr[2]),
    .ds1_wen    (ds1_wen[2]),
    .ds1_wdata  (ds1_wdata[2]),
    .ds1_rdata  (ds1_rdata[2]),
    .tag_addr   (tag_addr[2]),
    .tag_ce     (tag_ce[2]),
    .tag_we     (tag_we[2]),
    .tag_wdata  (tag_wdata[2]),
    .tag_rdata  (tag_rdata[2])
  );

  ds_ram u_ds0_ram_2 (
    .clk   (clk_root),
    .ren   (ds0_ren[2]),
    .raddr (ds0_raddr[2]),
    .rdata (ds0_rdata[2]),
    .wen   (ds0_wen[2]),
    .waddr (ds0_waddr[2]),
    .wdata (ds0_wdata[2])
  );

  ds_ram u_ds1_ram_2 (
    .clk   (clk_root),
    .ren   (ds1_ren[2]),
    .raddr (ds1_raddr[2]),
    .rdata (ds1_rdata[2]),
    .wen   (ds1_wen[2]),
    .waddr (ds1_waddr[2]),
    .wdata (ds1_wdata[2])
  );

  tag_ram u_tag_ram_2 (
    .clk   (clk_root),
    .ce    (tag_ce[2]),
    .we    (tag_we[2]),
    .addr  (tag_addr[2]),
    .wdata (tag_wdata[2]),
    .rdata (tag_rdata[2])
  );

  lane u_lane_3 (
    .clk        (clk_root),
    .rst_n      (lane_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .lane_id    (3'd3),
    .cmd_valid  (lane_cmd_valid[3]),
    .cmd_data   (column_cmd_data[3]),
    .cmd_credit (lane_cmd_credit[3]),
    .res_valid  (lane_res_valid[3]),
    .res_data   (lane_res_data[3]),
    .res_credit (column_res_credit[3]),
    .ds0_raddr  (ds0_raddr[3]),
    .ds0_ren    (ds0_ren[3]),
    .ds0_waddr  (ds0_waddr[3]),
    .ds0_wen    (ds0_wen[3]),
    .ds0_wdata  (ds0_wdata[3]),
    .ds0_rdata  (ds0_rdata[3]),
    .ds1_raddr  (ds1_raddr[3]),
    .ds1_ren    (ds1_ren[3]),
    .ds1_waddr  (ds1_waddr[3]),
    .ds1_wen    (ds1_wen[3]),
    .ds1_wdata  (ds1_wdata[3]),
    .ds1_rdata  (ds1_rdata[3]),
    .tag_addr   (tag_addr[3]),
    .tag_ce     (tag_ce[3]),
    .tag_we     (tag_we[3]),
    .tag_wdata  (tag_wdata[3]),
    .tag_rdata  (tag_rdata[3])
  );

  ds_ram u_ds0_ram_3 (
    .clk   (clk_root),
    .ren   (ds0_ren[3]),
    .raddr (ds0_raddr[3]),
    .rdata (ds0_rdata[3]),
    .wen   (ds0_wen[3]),
    .waddr (ds0_waddr[3]),
    .wdata (ds0_wdata[3])
  );

  ds_ram u_ds1_ram_3 (
    .clk   (clk_root),
    .ren   (ds1_ren[3]),
    .raddr (ds1_raddr[3]),
    .rdata (ds1_rdata[3]),
    .wen   (ds1_wen[3]),
    .waddr (ds1_waddr[3]),
    .wdata (ds1_wdata[3])
  );

  tag_ram u_tag_ram_3 (
    .clk   (clk_root),
    .ce    (tag_ce[3]),
    .we    (tag_we[3]),
    .addr  (tag_addr[3]),
    .wdata (tag_wdata[3]),
    .rdata (tag_rdata[3])
  );

  lane u_lane_4 (
    .clk        (clk_root),
    .rst_n      (lane_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .lane_id    (3'd4),
    .cmd_valid  (lane_cmd_valid[4]),
    .cmd_data   (column_cmd_data[0]),
    .cmd_credit (lane_cmd_credit[4]),
    .res_valid  (lane_res_valid[4]),
    .res_data   (lane_res_data[4]),
    .res_credit (column_res_credit[0]),
    .ds0_raddr  (ds0_raddr[4]),
    .ds0_ren    (ds0_ren[4]),
    .ds0_waddr  (ds0_waddr[4]),
    .ds0_wen    (ds0_wen[4]),
    .ds0_wdata  (ds0_wdata[4]),
    .ds0_rdata  (ds0_rdata[4]),
    .ds1_raddr  (ds1_raddr[4]),
    .ds1_ren    (ds1_ren[4]),
    .ds1_waddr  (ds1_waddr[4]),
    .ds1_wen    (ds1_wen[4]),
    .ds1_wdata  (ds1_wdata[4]),
    .ds1_rdata  (ds1_rdata[4]),
    .tag_addr   (tag_addr[4]),
    .tag_ce     (tag_ce[4]),
    .tag_we     (tag_we[4]),
    .tag_wdata  (tag_wdata[4]),
    .tag_rdata  (tag_rdata[4])
  );

  ds_ram u_ds0_ram_4 (
    .clk   (clk_root),
    .ren   (ds0_ren[4]),
    .raddr (ds0_raddr[4]),
    .rdata (ds0_rdata[4]),
    .wen   (ds0_wen[4]),
    .waddr (ds0_waddr[4]),
    .wdata (ds0_wdata[4])
  );

  ds_ram u_ds1_ram_4 (
    .clk   (clk_root),
    .ren   (ds1_ren[4]),
    .raddr (ds1_raddr[4]),
    .rdata (ds1_rdata[4]),
    .wen   (ds1_wen[4]),
    .waddr (ds1_waddr[4]),
    .wdata (ds1_wdata[4])
  );

  tag_ram u_tag_ram_4 (
    .clk   (clk_root),
    .ce    (tag_ce[4]),
    .we    (tag_we[4]),
    .addr  (tag_addr[4]),
    .wdata (tag_wdata[4]),
    .rdata (tag_rdata[4])
  );

  lane u_lane_5 (
    .clk        (clk_root),
    .rst_n      (lane_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20]),
    .lane_id    (3'd5),
    .cmd_valid  (lane_cmd_valid[5]),
    .cmd_data   (column_cmd_data[1]),
    .cmd_credit (lane_cmd_credit[5]),
    .res_valid  (lane_res_valid[5]),
    .res_data   (lane_res_data[5]),
    .res_credit (column_res_credit[1]),
    .ds0_raddr  (ds0_raddr[5]),
    .ds0_ren    (ds0_ren[5]),
    .ds0_waddr  (ds0_waddr[5]),
    .ds0_wen    (ds0_wen[5]),
    .ds0_wdata  (ds0_wdata[5]),
    .ds0_rdata  (ds0_rdata[5]),
    .ds1_raddr  (ds1_raddr[5]),
    .ds1_ren    (ds1_ren[5]),
    .ds1_waddr  (ds1_waddr[5]),
    .ds1_wen    (ds1_wen[5]),
    .ds1_wdata  (ds1_wdata[5]),
    .ds1_rdata  (ds1_rdata[5]),
    .tag_addr   (tag_addr[5]),
    .tag_ce     (tag_ce[5]),
    .tag_we     (tag_we[5]),
    .tag_wdata  (tag_wdata[5]),
    .tag_rdata  (tag_rdata[5])
  );

  ds_ram u_ds0_ram_5 (
    .clk   (clk_root),
    .ren   (ds0_ren[5]),
    .raddr (ds0_raddr[5]),
    .rdata (ds0_rdata[5]),
    .wen   (ds0_wen[5]),
    .waddr (ds0_waddr[5]),
    .wdata (ds0_wdata[5])
  );

  ds_ram u_ds1_ram_5 (
    .clk   (clk_root),
    .ren   (ds1_ren[5]),
    .raddr (ds1_raddr[5]),
    .rdata (ds1_rdata[5]),
    .wen   (ds1_wen[5]),
    .waddr (ds1_waddr[5]),
    .wdata (ds1_wdata[5])
  );

  tag_ram u_tag_ram_5 (
    .clk   (clk_root),
    .ce    (tag_ce[5]),
    .we    (tag_we[5]),
    .addr  (tag_addr[5]),
    .wdata (tag_wdata[5]),
    .rdata (tag_rdata[5])
  );

  lane u_lane_6 (
    .clk        (clk_root),
    .rst_n      (lane_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24]),
    .lane_id    (3'd6),
    .cmd_valid  (lane_cmd_valid[6]),
    .cmd_data   (column_cmd_data[2]),
    .cmd_credit (lane_cmd_credit[6]),
    .res_valid  (lane_res_valid[6]),
    .res_data   (lane_res_data[6]),
    .res_credit (column_res_credit[2]),
    .ds0_raddr  (ds0_raddr[6]),
    .ds0_ren    (ds0_ren[6]),
    .ds0_waddr  (ds0_waddr[6]),
    .ds0_wen    (ds0_wen[6]),
    .ds0_wdata  (ds0_wdata[6]),
    .ds0_rdata  (ds0_rdata[6]),
    .ds1_raddr  (ds1_raddr[6]),
    .ds1_ren    (ds1_ren[6]),
    .ds1_waddr  (ds1_waddr[6]),
    .ds1_wen    (ds1_wen[6]),
    .ds1_wdata  (ds1_wdata[6]),
    .ds1_rdata  (ds1_rdata[6]),
    .tag_addr   (tag_addr[6]),
    .tag_ce     (tag_ce[6]),
    .tag_we     (tag_we[6]),
    .tag_wdata  (tag_wdata[6]),
    .tag_rdata  (tag_rdata[6])
  );

  ds_ram u_ds0_ram_6 (
    .clk   (clk_root),
    .ren   (ds0_ren[6]),
    .raddr (ds0_raddr[6]),
    .rdata (ds0_rdata[6]),
    .wen   (ds0_wen[6]),
    .waddr (ds0_waddr[6]),
    .wdata (ds0_wdata[6])
  );

  ds_ram u_ds1_ram_6 (
    .clk   (clk_root),
    .ren   (ds1_ren[6]),
    .raddr (ds1_raddr[6]),
    .rdata (ds1_rdata[6]),
    .wen   (ds1_wen[6]),
    .waddr (ds1_waddr[6]),
    .wdata (ds1_wdata[6])
  );

  tag_ram u_tag_ram_6 (
    .clk   (clk_root),
    .ce    (tag_ce[6]),
    .we    (tag_we[6]),
    .addr  (tag_addr[6]),
    .wdata (tag_wdata[6]),
    .rdata (tag_rdata[6])
  );

  lane u_lane_7 (
    .clk        (clk_root),
    .rst_n      (lane_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28]),
    .lane_id    (3'd7),
    .cmd_valid  (lane_cmd_valid[7]),
    .cmd_data   (column_cmd_data[3]),
    .cmd_credit (lane_cmd_credit[7]),
    .res_valid  (lane_res_valid[7]),
    .res_data   (lane_res_data[7]),
    .res_credit (column_res_credit[3]),
    .ds0_raddr  (ds0_raddr[7]),
    .ds0_ren    (ds0_ren[7]),
    .ds0_waddr  (ds0_waddr[7]),
    .ds0_wen    (ds0_wen[7]),
    .ds0_wdata  (ds0_wdata[7]),
    .ds0_rdata  (ds0_rdata[7]),
    .ds1_raddr  (ds1_raddr[7]),
    .ds1_ren    (ds1_ren[7]),
    .ds1_waddr  (ds1_waddr[7]),
    .ds1_wen    (ds1_wen[7]),
    .ds1_wdata  (ds1_wdata[7]),
    .ds1_rdata  (ds1_rdata[7]),
    .tag_addr   (tag_addr[7]),
    .tag_ce     (tag_ce[7]),
    .tag_we     (tag_we[7]),
    .tag_wdata  (tag_wdata[7]),
    .tag_rdata  (tag_rdata[7])
  );

  ds_ram u_ds0_ram_7 (
    .clk   (clk_root),
    .ren   (ds0_ren[7]),
    .raddr (ds0_raddr[7]),
    .rdata (ds0_rdata[7]),
    .wen   (ds0_wen[7]),
    .waddr (ds0_waddr[7]),
    .wdata (ds0_wdata[7])
  );

  ds_ram u_ds1_ram_7 (
    .clk   (clk_root),
    .ren   (ds1_ren[7]),
    .raddr (ds1_raddr[7]),
    .rdata (ds1_rdata[7]),
    .wen   (ds1_wen[7]),
    .waddr (ds1_waddr[7]),
    .wdata (ds1_wdata[7])
  );

  tag_ram u_tag_ram_7 (
    .clk   (clk_root),
    .ce    (tag_ce[7]),
    .we    (tag_we[7]),
    .addr  (tag_addr[7]),
    .wdata (tag_wdata[7]),
    .rdata (tag_rdata[7])
  );

  // SCAN
  // The top chains are stitched after placement.
  assign scan_out[40:32] = 9'd0;

endmodule
