// Resolve and clear walks over the lane's 128 pixels with resolve credits.
module lane_resolve (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // WALK COMMAND
  input  logic        walk_request,
  input  logic [48:0] walk_clear,
  output logic        walk_done,
  input  logic        pipe_busy,
  input  logic        tag_slot,
  // PIXEL OUT
  output logic        pixel_valid,
  output logic [6:0]  pixel_address,
  output logic        pixel_resolve,
  output logic [31:0] clear_word,
  output logic [15:0] clear_tag,
  // READ DATA
  input  logic        resolve_data,
  input  logic [31:0] read_stencil,
  input  logic [63:0] tag_word,
  // RESOLVE OUT
  input  logic        res_credit,
  output logic        res_valid,
  output logic [47:0] res_data
);

  // walk_clear: {tag[15:0], stencil[7:0], depth[23:0], clear_only}
  // read_stencil: stencils of samples 3 to 0
  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    WALK  = 2'd1,
    DRAIN = 2'd2
  } walk_state_t;

  walk_state_t state;
  logic        clear_only;
  logic [6:0]  address;
  logic [4:0]  credits;
  logic        credit_in;
  logic        second_entry;
  logic        start;
  logic        drained;
  logic        start_clk;

  // WALK CONTROL
  // A walk starts with the update pipelines empty (DR-01).
  assign start = (state == IDLE) && walk_request && !pipe_busy && !walk_done;
  assign drained = (state == DRAIN) && !pipe_busy && !second_entry;
  assign pixel_valid = (state == WALK) && (clear_only || (tag_slot && (credits >= 5'd2)));
  assign pixel_address = address;
  assign pixel_resolve = !clear_only;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    clear_only <= walk_clear[0];
    clear_word <= {walk_clear[32:25], walk_clear[24:1]};
    clear_tag <= walk_clear[48:33];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      address <= 7'd0;
      walk_done <= 1'b0;
    end else begin
      walk_done <= drained;
      case (state)
        IDLE: begin
          if (start) begin
            state <= WALK;
            address <= 7'd0;
          end
        end
        WALK: begin
          if (pixel_valid) begin
            address <= address + 7'd1;
            if (address == 7'd127) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESOLVE CREDITS
  // Two entries are reserved when the pixel is read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= 5'd16;
    end else begin
      credit_in <= res_credit;
      credits <= credits + {4'd0, credit_in} - ((pixel_valid && !clear_only) ? 5'd2 : 5'd0);
    end
  end

  // RESOLVE ENTRIES
  // Samples 0-1 when the read data lands, samples 2-3 a clock later.
  logic entry_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (resolve_data || second_entry),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      second_entry <= 1'b0;
    end else begin
      res_valid <= resolve_data || second_entry;
      second_entry <= resolve_data;
    end
  end

  always_ff @(posedge entry_clk) begin
    if (second_entry) begin
      res_data <= {tag_word[63:48], read_stencil[31:24], tag_word[47:32], read_stencil[23:16]};
    end else begin
      res_data <= {tag_word[31:16], read_stencil[15:8], tag_word[15:0], read_stencil[7:0]};
    end
  end

  // ASSERTIONS
  // A random start may hold any state, so the checks below wait for the first reset.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  credits_at_most_sixteen: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    credits <= 5'd16)
    else $error("lane_resolve: more than 16 resolve credits");

  entries_in_order: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(resolve_data && second_entry))
    else $error("lane_resolve: entries of two pixels overlap");

endmodule
