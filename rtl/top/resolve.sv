// Collection of the lanes' resolve entries into res_ beats.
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
  logic [1:0]   slot_valid_q;
  logic [1:0]   slot_last_q;
  logic [1:0][383:0] slot_data_q;   // registers, not a memory: each slot has its own gated clock
  logic [1:0]   slot_clk;
  logic [1:0]   slot_load;
  logic [1:0]   slot_take;
  logic         write_slot_q;
  logic [7:0]   read_slot_q;     // one copy for each 48 bits of res_data
  logic         take;
  logic         tile_done_q;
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
  // the output slots at the pins.
  assign beat_last = beat_count_q == 8'd255;
  assign entry_credit = pop;

  // OUTPUT SLOTS
  // Two output registers take the beats in turn as a FIFO of two, which behaves at the
  // port as an output register with a skid register. The move, the slot gates and the
  // FIFO pops follow from registered state alone, so res_ready reaches five registers
  // and never a wide enable or a gate.
  assign take = res_valid & res_ready;
  assign move = beat_valid_q & !slot_valid_q[write_slot_q];
  assign pop = (fifo_filled == 8'hFF) & (!beat_valid_q | move);

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= beat_data;
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign slot_load[s] = move & (write_slot_q == 1'(s));
    assign slot_take[s] = take & (read_slot_q[0] == 1'(s));

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      slot_data_q[s] <= beat_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count_q <= 8'd0;
      beat_valid_q <= 1'b0;
      beat_last_q <= 1'b0;
      slot_valid_q <= 2'b00;
      slot_last_q <= 2'b00;
      write_slot_q <= 1'b0;
      read_slot_q <= 8'h00;
    end else begin
      beat_count_q <= beat_count_q + {7'd0, pop};
      beat_valid_q <= pop | (beat_valid_q & !move);
      if (pop) begin
        beat_last_q <= beat_last;
      end
      for (int s = 0; s < 2; s++) begin
        slot_valid_q[s] <= slot_load[s] | (slot_valid_q[s] & !slot_take[s]);
        if (slot_load[s]) begin
          slot_last_q[s] <= beat_last_q;
        end
      end
      if (move) begin
        write_slot_q <= !write_slot_q;
      end
      if (take) begin
        read_slot_q <= ~read_slot_q;
      end
    end
  end

  // OUTPUT
  assign res_valid = slot_valid_q[read_slot_q[0]] & reset_released;
  assign res_last = slot_last_q[read_slot_q[0]];
  for (genvar c = 0; c < 8; c++) begin : g_res_data
    assign res_data[48*c +: 48] = read_slot_q[c] ? slot_data_q[1][48*c +: 48] : slot_data_q[0][48*c +: 48];
  end

  // TILE COUNT
  // The end of a tile is registered before it counts, so res_ready reaches no adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_done_q <= 1'b0;
      tile_count_q <= 32'd0;
    end else begin
      tile_done_q <= take & res_last;
      if (tile_done_q) begin
        tile_count_q <= tile_count_q + 32'd1;
      end
    end
  end

  assign tile_count = tile_count_q;

endmodule
