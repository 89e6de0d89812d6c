// Resolve FIFOs, beat assembly and the res_ output register.
module resolve (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_released,   // low at once with the reset pin
  input  logic         scan_en,

  input  logic [7:0]   entry_valid,
  input  logic [383:0] entry_data,       // lane k in [48*k+47:48*k]
  output logic         entry_credit,     // every FIFO frees one entry

  output logic         res_valid,
  input  logic         res_ready,
  output logic [383:0] res_data,
  output logic         res_last,

  output logic [31:0]  tile_count
);

  logic [7:0]   fifo_filled;
  logic [383:0] beat_data;
  logic         pop;
  logic         move;
  logic         beat_clk;
  logic         beat_valid_q;
  logic         beat_last_q;
  logic [383:0] beat_data_q;

  logic [7:0]   beat_count_q;
  logic         beat_last;
  logic         out_valid_q;
  logic         out_last_q;
  logic [383:0] out_data_q;
  logic         skid_valid_q;
  logic         skid_last_q;
  logic [383:0] skid_data_q;
  logic         take;
  logic         out_free;
  logic         out_load;
  logic         skid_load;
  logic         skid_clk;
  logic [31:0]  tile_count_q;

  // RESET SEEN
  // A random start may hold any state, so the checks below wait for the first reset.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // LANE FIFOS
  for (genvar k = 0; k < 8; k++) begin : g_fifo
    logic [47:0] entry_value [16];
    logic [3:0]  write_pointer_q;
    logic [15:0] read_select_q;   // one-hot read pointer
    logic [4:0]  count_q;
    logic [4:0]  count_next;
    logic        filled_q;

    for (genvar e = 0; e < 16; e++) begin : g_entry
      logic        entry_clk;
      logic [47:0] value_q;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_valid[k] & (write_pointer_q == 4'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value_q <= entry_data[48*k +: 48];
      end

      assign entry_value[e] = value_q;
    end

    assign count_next = count_q + {4'd0, entry_valid[k]} - {4'd0, pop};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer_q <= 4'd0;
        read_select_q <= 16'h0001;
        count_q <= 5'd0;
        filled_q <= 1'b0;
      end else begin
        write_pointer_q <= write_pointer_q + {3'd0, entry_valid[k]};
        if (pop) begin
          read_select_q <= {read_select_q[14:0], read_select_q[15]};
        end
        count_q <= count_next;
        filled_q <= count_next != 5'd0;
      end
    end

    assign fifo_filled[k] = filled_q;
    // The read select is one-hot, so the read mux has no pointer decode in front.
    logic [47:0] read_value;

    always_comb begin
      read_value = 48'd0;
      for (int e = 0; e < 16; e++) begin
        read_value = read_value | (entry_value[e] & {48{read_select_q[e]}});
      end
    end

    assign beat_data[48*k +: 48] = read_value;

    // The lane sends only against its 16 credits.
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) entry_valid[k] |-> count_q != 5'd16);
  end

  // BEAT ASSEMBLY
  // The assembled beat is registered at the spine before it crosses the lower tile to
  // the output register at the pins. res_ready only steers the output and skid
  // registers, so it never reaches the FIFO pointers.
  assign take = res_valid & res_ready;
  assign out_free = !out_valid_q | take;
  assign move = beat_valid_q & !skid_valid_q;
  assign pop = (fifo_filled == 8'hFF) & (!beat_valid_q | move);
  assign out_load = out_free & (skid_valid_q | move);
  assign skid_load = move & !out_free;
  assign beat_last = beat_count_q == 8'd255;
  assign entry_credit = pop;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // The skid gate opens on every move, which registered state alone decides, and
  // skid_valid_q tells whether the skid took the beat. res_ready then reaches no gate.
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= beat_data;
  end

  // The output register has no gate of its own, since its enable depends on res_ready,
  // and a gate high in the tree would see the port's enable too late.
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data_q <= skid_valid_q ? skid_data_q : beat_data_q;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= beat_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count_q <= 8'd0;
      beat_valid_q <= 1'b0;
      beat_last_q <= 1'b0;
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_last_q <= 1'b0;
    end else begin
      beat_count_q <= beat_count_q + {7'd0, pop};
      beat_valid_q <= pop | (beat_valid_q & !move);
      if (pop) begin
        beat_last_q <= beat_last;
      end
      if (out_free) begin
        out_valid_q <= skid_valid_q | move;
      end
      if (out_load) begin
        out_last_q <= skid_valid_q ? skid_last_q : beat_last_q;
      end
      if (skid_load) begin
        skid_last_q <= beat_last_q;
      end
      skid_valid_q <= skid_load | (skid_valid_q & !out_free);
    end
  end

  // OUTPUT
  assign res_valid = out_valid_q & reset_released;
  assign res_data = out_data_q;
  assign res_last = out_last_q;

  // TILE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_count_q <= 32'd0;
    end else if (take & out_last_q) begin
      tile_count_q <= tile_count_q + 32'd1;
    end
  end

  assign tile_count = tile_count_q;

endmodule
