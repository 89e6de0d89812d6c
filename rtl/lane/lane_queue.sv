// Eight-entry command queue of the lane with its credit return.
module lane_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cmd_valid,
  input  logic [254:0] cmd_data,
  output logic         cmd_credit,
  output logic         head_valid,
  output logic [254:0] head_data,
  input  logic         pop
);

  localparam int unsigned DEPTH = 8;

  logic [2:0]   write_index;
  logic [2:0]   read_index;
  logic [3:0]   count;
  logic [3:0]   owed;
  logic         credit_due;
  logic [254:0] entry_data [DEPTH];

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_load;
    logic         entry_clk;
    logic [254:0] stored;

    assign entry_load = cmd_valid && (write_index == 3'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= cmd_data;
    end

    assign entry_data[i] = stored;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      count <= 4'd0;
    end else begin
      if (cmd_valid) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      count <= count + {3'd0, cmd_valid} - {3'd0, pop};
    end
  end

  assign head_valid = (count != 4'd0);
  assign head_data = entry_data[read_index];

  // CREDIT RETURN
  // Eight credits after reset, one a cycle, then one per pop.
  assign credit_due = (owed != 4'd0) || pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 4'd8;
      cmd_credit <= 1'b0;
    end else begin
      cmd_credit <= credit_due;
      if (credit_due) begin
        owed <= owed + {3'd0, pop} - 4'd1;
      end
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

  queue_no_overflow: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    cmd_valid |-> (count < 4'd8))
    else $error("lane_queue: command arrives with 8 held");

  queue_at_most_eight: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    count <= 4'd8)
    else $error("lane_queue: more than 8 commands held");

endmodule
