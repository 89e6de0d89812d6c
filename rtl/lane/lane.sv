// Lane tile for one set of pixel rows.
module lane #(
  parameter int unsigned LANE_SAMPLES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [2:0]   lane_id,
  input  logic         cmd_valid,
  input  logic [255:0] cmd_data,
  output logic         cmd_credit,
  output logic         res_valid,
  output logic [47:0]  res_data,
  input  logic         res_credit,
  output logic [6:0]   ds0_raddr,
  output logic         ds0_ren,
  output logic [6:0]   ds0_waddr,
  output logic         ds0_wen,
  output logic [63:0]  ds0_wdata,
  input  logic [63:0]  ds0_rdata,
  output logic [6:0]   ds1_raddr,
  output logic         ds1_ren,
  output logic [6:0]   ds1_waddr,
  output logic         ds1_wen,
  output logic [63:0]  ds1_wdata,
  input  logic [63:0]  ds1_rdata,
  output logic [6:0]   tag_addr,
  output logic         tag_ce,
  output logic         tag_we,
  output logic [63:0]  tag_wdata,
  input  logic [63:0]  tag_rdata
);

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = 4'd0;

  // RESET
  // The reset pin is registered once, so that its fan-out inside the tile has a
  // whole cycle and the pin keeps the budget of the other inputs.
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // QUEUE
  logic         head_valid;
  logic [254:0] head_data;
  logic         pop;

  lane_queue u_queue (
    .clk        (clk),
    .rst_n      (reset_n_q),
    .scan_en    (scan_en),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data[254:0]),
    .cmd_credit (cmd_credit),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (pop)
  );

  // SETUP
  logic        setup_valid;
  logic        take;
  logic [3:0]  setup_kind;
  logic        setup_empty;
  logic [4:0]  setup_first_column;
  logic [4:0]  setup_last_column;
  logic [1:0]  setup_first_row;
  logic [1:0]  setup_last_row;
  logic        setup_one_column;
  logic        setup_one_row;
  logic [15:0] setup_tag;
  logic [48:0] setup_clear;
  logic [25:0] setup_edge_start [3][4];
  logic [11:0] setup_edge_a [3];
  logic [11:0] setup_edge_b [3];
  logic [42:0] setup_depth_start [4];
  logic [31:0] setup_depth_a;
  logic [31:0] setup_depth_b;

  lane_setup u_setup (
    .clk                (clk),
    .rst_n              (reset_n_q),
    .scan_en            (scan_en),
    .lane_id            (lane_id),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .pop                (pop),
    .setup_valid        (setup_valid),
    .take               (take),
    .setup_kind         (setup_kind),
    .setup_empty        (setup_empty),
    .setup_first_column (setup_first_column),
    .setup_last_column  (setup_last_column),
    .setup_first_row    (setup_first_row),
    .setup_last_row     (setup_last_row),
    .setup_one_column   (setup_one_column),
    .setup_one_row      (setup_one_row),
    .setup_tag          (setup_tag),
    .setup_clear        (setup_clear),
    .setup_edge_start   (setup_edge_start),
    .setup_edge_a       (setup_edge_a),
    .setup_edge_b       (setup_edge_b),
    .setup_depth_start  (setup_depth_start),
    .setup_depth_a      (setup_depth_a),
    .setup_depth_b      (setup_depth_b)
  );

  // INTERPOLATION
  logic        interp_valid;
  logic [6:0]  interp_address;
  logic        interp_opaque;
  logic        interp_back;
  logic        interp_front;
  logic [3:0]  interp_cover;
  logic [23:0] interp_depth [4];
  logic [15:0] interp_tag;
  logic        walk_request;
  logic [48:0] walk_clear;
  logic        walk_done;
  logic        tag_slot;

  interp u_interp (
    .clk                (clk),
    .rst_n              (reset_n_q),
    .scan_en            (scan_en),
    .setup_valid        (setup_valid),
    .take               (take),
    .setup_kind         (setup_kind),
    .setup_empty        (setup_empty),
    .setup_first_column (setup_first_column),
    .setup_last_column  (setup_last_column),
    .setup_first_row    (setup_first_row),
    .setup_last_row     (setup_last_row),
    .setup_one_column   (setup_one_column),
    .setup_one_row      (setup_one_row),
    .setup_tag          (setup_tag),
    .setup_clear        (setup_clear),
    .setup_edge_start   (setup_edge_start),
    .setup_edge_a       (setup_edge_a),
    .setup_edge_b       (setup_edge_b),
    .setup_depth_start  (setup_depth_start),
    .setup_depth_a      (setup_depth_a),
    .setup_depth_b      (setup_depth_b),
    .pixel_valid        (interp_valid),
    .pixel_address      (interp_address),
    .pixel_opaque       (interp_opaque),
    .pixel_back         (interp_back),
    .pixel_front        (interp_front),
    .pixel_cover        (interp_cover),
    .pixel_depth        (interp_depth),
    .pixel_tag          (interp_tag),
    .walk_request       (walk_request),
    .walk_clear         (walk_clear),
    .walk_done          (walk_done),
    .tag_slot           (tag_slot)
  );

  // RESOLVE AND CLEAR WALKS
  logic        walker_valid;
  logic [6:0]  walker_address;
  logic        walker_resolve;
  logic [31:0] clear_word;
  logic [15:0] clear_tag;
  logic        pipe_busy;
  logic        resolve_data;
  logic [31:0] read_stencil;
  logic [63:0] tag_word;

  lane_resolve u_resolve (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .scan_en       (scan_en),
    .walk_request  (walk_request),
    .walk_clear    (walk_clear),
    .walk_done     (walk_done),
    .pipe_busy     (pipe_busy),
    .tag_slot      (tag_slot),
    .pixel_valid   (walker_valid),
    .pixel_address (walker_address),
    .pixel_resolve (walker_resolve),
    .clear_word    (clear_word),
    .clear_tag     (clear_tag),
    .resolve_data  (resolve_data),
    .read_stencil  (read_stencil),
    .tag_word      (tag_word),
    .res_credit    (res_credit),
    .res_valid     (res_valid),
    .res_data      (res_data)
  );

  // PIXEL SOURCE
  // The walker runs only while interp holds the walk command.
  logic        pixel_valid;
  logic [6:0]  pixel_address;
  logic        pixel_opaque;
  logic        pixel_back;
  logic        pixel_front;
  logic        pixel_resolve;
  logic        pixel_clear;
  logic [3:0]  pixel_cover;

  assign pixel_valid = interp_valid || walker_valid;
  assign pixel_address = walker_valid ? walker_address : interp_address;
  assign pixel_opaque = !walker_valid && interp_opaque;
  assign pixel_back = !walker_valid && interp_back;
  assign pixel_front = !walker_valid && interp_front;
  assign pixel_resolve = walker_valid && walker_resolve;
  assign pixel_clear = walker_valid && !walker_resolve;
  assign pixel_cover = walker_valid ? 4'd0 : interp_cover;

  // DEPTH AND STENCIL
  logic [3:0] pass;
  logic       ds_busy;

  ds_update u_ds (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .scan_en       (scan_en),
    .pixel_valid   (pixel_valid),
    .pixel_address (pixel_address),
    .pixel_opaque  (pixel_opaque),
    .pixel_back    (pixel_back),
    .pixel_front   (pixel_front),
    .pixel_resolve (pixel_resolve),
    .pixel_clear   (pixel_clear),
    .pixel_cover   (pixel_cover),
    .pixel_depth   (interp_depth),
    .clear_word    (clear_word),
    .ds0_raddr     (ds0_raddr),
    .ds0_ren       (ds0_ren),
    .ds0_waddr     (ds0_waddr),
    .ds0_wen       (ds0_wen),
    .ds0_wdata     (ds0_wdata),
    .ds0_rdata     (ds0_rdata),
    .ds1_raddr     (ds1_raddr),
    .ds1_ren       (ds1_ren),
    .ds1_waddr     (ds1_waddr),
    .ds1_wen       (ds1_wen),
    .ds1_wdata     (ds1_wdata),
    .ds1_rdata     (ds1_rdata),
    .pass          (pass),
    .read_stencil  (read_stencil),
    .resolve_data  (resolve_data),
    .busy          (ds_busy)
  );

  // TAGS
  logic tag_busy;

  tag_update u_tag (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .scan_en       (scan_en),
    .pixel_valid   (pixel_valid && (pixel_opaque || walker_valid)),
    .pixel_address (pixel_address),
    .pixel_read    (pixel_opaque || pixel_resolve),
    .pixel_opaque  (pixel_opaque),
    .pixel_walker  (walker_valid),
    .pixel_tag     (interp_tag),
    .clear_tag     (clear_tag),
    .pass          (pass),
    .tag_addr      (tag_addr),
    .tag_ce        (tag_ce),
    .tag_we        (tag_we),
    .tag_wdata     (tag_wdata),
    .tag_rdata     (tag_rdata),
    .read_word     (tag_word),
    .busy          (tag_busy)
  );

  assign pipe_busy = ds_busy || tag_busy;

  // ASSERTIONS
  // A random start may hold any state, so the checks below wait for the first reset.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_n_q === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  one_pixel_source: assert property (@(posedge clk) disable iff (!reset_seen || reset_n_q !== 1'b1)
    !(interp_valid && walker_valid))
    else $error("lane: interp and walker issue together");

  four_samples: assert property (@(posedge clk) LANE_SAMPLES == 4)
    else $error("lane: built for 4 samples per lane");

endmodule
