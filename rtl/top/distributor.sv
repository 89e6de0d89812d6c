// Command distributor to the eight lanes.
module distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_released,   // low at once with the reset pin
  input  logic         scan_en,

  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [255:0] prim_data,

  input  logic         config_valid,
  input  logic [23:0]  clear_depth,
  input  logic [7:0]   clear_stencil,
  input  logic [15:0]  clear_tag,

  input  logic [7:0]   lane_credit,
  output logic [7:0]   issue_valid,
  output logic [255:0] issue_data,

  output logic         running,
  output logic         bbox_error,
  output logic [31:0]  prim_count
);

  localparam logic [1:0] OP_RESOLVE = 2'd3;

  logic         ready_q;
  logic         accept;
  logic [47:0]  clear_values;
  logic [255:0] head_data_q;
  logic [47:0]  head_clear_q;
  logic         head_valid_q;
  logic [255:0] skid_data_q;
  logic [47:0]  skid_clear_q;
  logic         skid_valid_q;
  logic         head_free;
  logic         head_pop;
  logic         skid_load;
  logic         head_enable;
  logic         skid_enable;
  logic         skid_valid_next;
  logic [7:0]   head_clk;
  logic [7:0]   skid_clk;

  logic [1:0]   head_op;
  logic [4:0]   x_first;
  logic [4:0]   x_last;
  logic [4:0]   y_first;
  logic [4:0]   y_last;
  logic         head_resolve;
  logic         box_empty;
  logic [4:0]   row_span;
  logic [7:0]   row_mask;
  logic [7:0]   head_mask;
  logic [255:0] head_word;

  logic         decode_valid_q;
  logic [7:0]   decode_mask_q;
  logic [255:0] decode_data_q;
  logic         decode_ready;
  logic         decode_load;
  logic         decode_clk;
  logic [255:0] clear_word;
  logic         clear_start;
  logic         clear_loaded_q;
  logic         running_q;
  logic         running_next;

  logic [7:0]   credit_return_q;
  logic [3:0]   credit_count_q [8];
  logic [3:0]   credit_count_next [8];
  logic [7:0]   credit_nonzero_q;
  logic [7:0]   credit_available;
  logic [7:0]   credit_take;
  logic         can_issue;
  logic [7:0]   issue_valid_q;
  logic [255:0] issue_data_q;
  logic         issue_clk;

  logic         bbox_error_q;
  logic [31:0]  prim_count_q;
  logic         counted_q;
  logic         low_full_q;     // lower half of the count is all ones

  // INPUT SKID BUFFER
  // prim_ready is cut at once when the reset pin falls, because the register
  // behind it only clears at the next edge and a command would be taken there.
  assign prim_ready = ready_q & reset_released;
  assign accept = prim_valid & prim_ready;

  // A RESOLVE takes the clear values held in the cycle it is accepted. They
  // are captured beside every entry and replace the payload at decode, which
  // keeps the wide select off the input pins.
  assign clear_values = {clear_tag, clear_stencil, clear_depth};

  assign head_free = !head_valid_q | head_pop;
  assign skid_load = accept & !head_free;
  assign skid_valid_next = skid_load | (skid_valid_q & !head_free);

  // The head and skid gates open on registered state alone, so that prim_valid reaches
  // only register inputs, and head_valid_q and skid_valid_q tell whether a command was
  // taken. The skid is never loaded while full, because ready_q is low then.
  assign head_enable = head_free;
  assign skid_enable = !head_free & !skid_valid_q;

  // The head and skid registers are split into eight slices of 32 payload and 6 clear
  // bits, each behind a gate of its own. A gate then sits a level or two above its
  // registers in the clock tree, so its clock pin comes little earlier than theirs and
  // its enable keeps most of the cycle.
  for (genvar k = 0; k < 8; k++) begin : g_slice
    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_enable),
      .test_enable (scan_en),
      .gated_clk   (head_clk[k])
    );

    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_enable),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[k])
    );

    always_ff @(posedge head_clk[k]) begin
      head_data_q[32*k +: 32] <= skid_valid_q ? skid_data_q[32*k +: 32] : prim_data[32*k +: 32];
      head_clear_q[6*k +: 6] <= skid_valid_q ? skid_clear_q[6*k +: 6] : clear_values[6*k +: 6];
    end

    always_ff @(posedge skid_clk[k]) begin
      skid_data_q[32*k +: 32] <= prim_data[32*k +: 32];
      skid_clear_q[6*k +: 6] <= clear_values[6*k +: 6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid_q <= !head_free | skid_valid_q | accept;
      skid_valid_q <= skid_valid_next;
      ready_q <= running_next & !skid_valid_next;
    end
  end

  // DECODE
  assign head_op = head_data_q[1:0];
  assign x_first = head_data_q[6:2];
  assign x_last = head_data_q[11:7];
  assign y_first = head_data_q[16:12];
  assign y_last = head_data_q[21:17];
  assign head_resolve = head_op == OP_RESOLVE;
  assign box_empty = !head_resolve & ((x_first > x_last) | (y_first > y_last));

  // Lane k owns the rows with py mod 8 = k, so it is hit when its offset from
  // the first row, modulo 8, lies within the row span.
  assign row_span = y_last - y_first;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      row_mask[k] = (row_span[4:3] != 2'b00) | ((3'(k) - y_first[2:0]) <= row_span[2:0]);
    end
  end

  assign head_mask = head_resolve ? 8'hFF : row_mask;

  always_comb begin
    head_word = head_data_q;
    if (head_resolve) begin
      head_word[2] = 1'b0;
      head_word[50:3] = head_clear_q;
    end
  end

  // Clear walk after reset
  assign clear_word = {205'd0, clear_values, 1'b1, OP_RESOLVE};
  assign clear_start = config_valid & !clear_loaded_q;

  assign decode_ready = !decode_valid_q | can_issue;
  assign head_pop = head_valid_q & decode_ready;
  assign decode_load = clear_start | (head_pop & !box_empty);

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_load),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  // The clear is loaded while the input is still closed, so it never meets a
  // command from the head register.
  always_ff @(posedge decode_clk) begin
    decode_data_q <= clear_start ? clear_word : head_word;
    decode_mask_q <= clear_start ? 8'hFF : head_mask;
  end

  assign running_next = running_q | (clear_loaded_q & can_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid_q <= 1'b0;
      clear_loaded_q <= 1'b0;
      running_q <= 1'b0;
      bbox_error_q <= 1'b0;
    end else begin
      decode_valid_q <= decode_load | (decode_valid_q & !can_issue);
      clear_loaded_q <= clear_loaded_q | clear_start;
      running_q <= running_next;
      bbox_error_q <= bbox_error_q | (head_pop & box_empty);
    end
  end

  // CREDITS AND ISSUE
  // Lane credits pass a single register here and count toward the issue in the
  // next cycle, which keeps the round trip of the outer columns at 8 cycles.
  assign credit_available = credit_nonzero_q | credit_return_q;
  assign can_issue = decode_valid_q & ((~decode_mask_q | credit_available) == 8'hFF);
  assign credit_take = decode_mask_q & {8{can_issue}};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      credit_count_next[k] = credit_count_q[k] + {3'd0, credit_return_q[k]} - {3'd0, credit_take[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= 8'd0;
      credit_nonzero_q <= 8'd0;
      issue_valid_q <= 8'd0;
      for (int k = 0; k < 8; k++) begin
        credit_count_q[k] <= 4'd0;
      end
    end else begin
      credit_return_q <= lane_credit;
      issue_valid_q <= credit_take;
      for (int k = 0; k < 8; k++) begin
        credit_count_q[k] <= credit_count_next[k];
        credit_nonzero_q[k] <= credit_count_next[k] != 4'd0;
      end
    end
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (can_issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_data_q <= decode_data_q;
  end

  assign issue_valid = issue_valid_q;
  assign issue_data = issue_data_q;

  // STATUS
  // The count is split at bit 16. The carry into the upper half comes from a flag that
  // is set one accept ahead, so the increment is never one 32-bit chain. An accept is
  // registered before it counts, so prim_valid reaches no adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_q <= 1'b0;
    end else begin
      counted_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_count_q <= 32'd0;
      low_full_q <= 1'b0;
    end else if (counted_q) begin
      prim_count_q[15:0] <= prim_count_q[15:0] + 16'd1;
      if (low_full_q) begin
        prim_count_q[31:16] <= prim_count_q[31:16] + 16'd1;
      end
      low_full_q <= prim_count_q[15:0] == 16'hFFFE;
    end
  end

  assign running = running_q;
  assign bbox_error = bbox_error_q;
  assign prim_count = prim_count_q;

  // ASSERTIONS
  // A random start may hold any state, so the checks below wait for the first reset.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) credit_count_q[k] <= 4'd8);
  end

endmodule
