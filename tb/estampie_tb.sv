// Self-checking testbench of estampie against the reference model.
module estampie_tb;
  import estampie_ref_pkg::*;

  // PINS
  logic         clk            = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         scan_clk       = 1'b0;
  logic         rst_n          = 1'b1;
  logic         ring_rst_n     = 1'b1;
  logic         test_mode      = 1'b0;
  logic         scan_en        = 1'b0;
  logic [40:0]  scan_in        = '0;
  wire  [40:0]  scan_out;
  logic         prim_valid     = 1'b0;
  wire          prim_ready;
  logic [255:0] prim_data      = '0;
  wire          res_valid;
  logic         res_ready      = 1'b0;
  wire  [383:0] res_data;
  wire          res_last;
  logic         ring_in_valid  = 1'b0;
  logic [47:0]  ring_in_data   = '0;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;

  estampie dut (.*);

  // SETTINGS
  string test_name        = "random";
  int    seed             = 1;
  real   clk_period_ns    = 0.666;
  real   ring_period_ns   = 5.0;
  real   ring_phase_ns    = 1.29;
  real   watchdog_ns      = 30000.0;
  int    shadow_count     = 3072;

  // BENCH STATE
  bit              checking         = 1'b0;
  bit              failed           = 1'b0;
  tile_model       candidates [$];
  bit              tile_pending     = 1'b1;
  bit              config_possible  = 1'b0;
  int unsigned     prim_count       = 0;
  int unsigned     tile_count       = 0;
  bit              running          = 1'b0;
  bit              bbox_error       = 1'b0;
  bit              bbox_pending     = 1'b0;
  int              idle_cycles      = 0;
  int              beat_index       = 0;
  int              beats_taken      = 0;
  real             last_beat_ns     = 0.0;
  int              accepted_count   = 0;
  bit              res_held         = 1'b0;
  logic [383:0]    res_held_data    = '0;
  logic            res_held_last    = 1'b0;
  real             clk_reset_start_ns = -1.0e9;
  real             clk_reset_end_ns   = -1.0e9;
  real             ring_reset_end_ns  = -1.0e9;
  int              clk_edges_released = 0;
  tile_model       expected_tiles [$];
  int              expected_index   = 0;
  ring_node_model  ring_model       = new();
  config_history   config_log       = new();
  status_history   status_log       = new();

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s at %0.3f ns", reason, now_ns());
    failed = 1'b1;
    $finish;
  endfunction

  // CLOCKS
  initial begin : clock_main
    real next_edge_ns;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    next_edge_ns = 0.0;
    forever begin
      next_edge_ns += clk_period_ns / 2.0;
      #((next_edge_ns - now_ns()) * 1ns);
      clk = ~clk;
    end
  end

  // The ring clock starts at an odd phase so that its edges sweep across
  // the clk cycle instead of meeting it at a fixed offset.
  initial begin : clock_ring
    real next_edge_ns;
    next_edge_ns = ring_phase_ns;
    forever begin
      #((next_edge_ns - now_ns()) * 1ns);
      ring_clk = ~ring_clk;
      next_edge_ns += ring_period_ns / 2.0;
    end
  end

  // WATCHDOG
  initial begin : watchdog
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    while (now_ns() < watchdog_ns)
      #(1000.0ns);
    fail("watchdog timeout");
  end

  // RESET GATING OF THE LINKS
  task automatic check_clk_gating(string where);
    if (prim_ready !== 1'b0)
      fail($sformatf("prim_ready not 0 while rst_n is low (%s)", where));
    if (res_valid !== 1'b0)
      fail($sformatf("res_valid not 0 while rst_n is low (%s)", where));
  endtask

  task automatic check_ring_gating(string where);
    if (ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid not 0 while ring_rst_n is low (%s)", where));
  endtask

  always @(negedge rst_n) begin
    if (checking) begin
      clk_reset_start_ns = now_ns();
      candidates.delete();
      tile_pending    = 1'b1;
      config_possible = 1'b0;
      prim_count      = 0;
      tile_count      = 0;
      running         = 1'b0;
      bbox_error      = 1'b0;
      bbox_pending    = 1'b0;
      beat_index      = 0;
      res_held        = 1'b0;
      status_log.record(now_ns(), '0);
      #1ps;
      if (!rst_n)
        check_clk_gating("at the falling edge");
    end
  end

  always @(posedge rst_n)
    clk_reset_end_ns = now_ns();

  always @(negedge ring_rst_n) begin
    if (checking) begin
      ring_model.reset();
      #1ps;
      if (!ring_rst_n)
        check_ring_gating("at the falling edge");
    end
  end

  always @(posedge ring_rst_n)
    ring_reset_end_ns = now_ns();

  // SCAN PINS
  // The two-cycle paths from the tile chains' scan inputs hold because scan_en stays low
  // in every functional run. scan_in takes a new random word every cycle, so a path from
  // it into any register that the scoreboard sees would break the comparison.
  always @(negedge clk)
    if (!test_mode)
      scan_in <= 41'({$urandom(), $urandom()});

  always @(posedge clk)
    if (!test_mode && scan_en !== 1'b0)
      fail("scan_en not low in a functional run");

  // RESOLVE CHECK
  function automatic string describe_mismatch(bit [383:0] expected, logic [383:0] actual);
    int pixel = beat_index / 2;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int half = 0; half < 2; half++) begin
        bit   [23:0] want = expected[48 * lane + 24 * half +: 24];
        logic [23:0] got  = actual[48 * lane + 24 * half +: 24];
        if (got !== want)
          return $sformatf("beat %0d lane %0d pixel (%0d,%0d) sample %0d: stencil %02h tag %04h expected, got stencil %02h tag %04h",
                           beat_index, lane, pixel % TILE_PIXELS, LANES * (pixel / TILE_PIXELS) + lane,
                           2 * (beat_index % 2) + half, want[7:0], want[23:8], got[7:0], got[23:8]);
      end
    end
    return $sformatf("beat %0d differs", beat_index);
  endfunction

  function automatic void check_beat();
    tile_model kept [$];
    string     reason;
    reason = "";
    if (tile_pending || candidates.size() == 0)
      fail("beat on res_ before the tile was cleared");
    foreach (candidates[i]) begin
      if (candidates[i].beats.size() == 0) begin
        if (reason == "")
          reason = "beat on res_ with no RESOLVE outstanding";
      end else if (candidates[i].beats[0] === res_data) begin
        kept.push_back(candidates[i]);
      end else if (reason == "") begin
        reason = describe_mismatch(candidates[i].beats[0], res_data);
      end
    end
    if (kept.size() == 0)
      fail(reason);
    foreach (kept[i])
      void'(kept[i].beats.pop_front());
    candidates = kept;
    if (res_last !== (beat_index == BEATS - 1))
      fail($sformatf("res_last is %b on beat %0d", res_last, beat_index));
    beat_index  = (beat_index + 1) % BEATS;
    beats_taken++;
    last_beat_ns = now_ns();
    if (res_last)
      tile_count++;
  endfunction

  // Tiles known exactly, such as the first ones after a clk release, are checked beat
  // by beat ahead of the candidates.
  function automatic void check_expected_beat();
    bit [383:0] expected;
    if (expected_tiles.size() == 0)
      return;
    expected = expected_tiles[0].beat(beat_index);
    if (res_data !== expected)
      fail($sformatf("tile %0d after the clk release: %s", expected_index + 1,
                     describe_mismatch(expected, res_data)));
    if (beat_index == BEATS - 1) begin
      void'(expected_tiles.pop_front());
      expected_index++;
    end
  endfunction

  function automatic int beats_outstanding();
    int most = 0;
    foreach (candidates[i])
      if (candidates[i].beats.size() > most)
        most = candidates[i].beats.size();
    return most;
  endfunction

  // COMMAND SCOREBOARD
  // After a clk release the clk side asks for the configuration, and the ring side
  // answers with the registers it holds then. Of the sends whose write entered before
  // the release, only the newest can apply to the clear walk and the RESOLVEs after it.
  function automatic real config_window_ns();
    real window_ns = CONFIG_WINDOW_RING * ring_period_ns;
    if (now_ns() - clk_reset_end_ns < window_ns)
      return now_ns() - clk_reset_end_ns;
    return window_ns;
  endfunction

  function automatic void clear_tile();
    clear_values_t choices [$];
    config_log.candidates(now_ns(), config_window_ns(), choices);
    if (choices.size() == 0)
      fail("prim_ready rose with no configuration sent");
    candidates.delete();
    foreach (choices[i]) begin
      tile_model tile = new();
      tile.clear(choices[i]);
      candidates.push_back(tile);
    end
    tile_pending = 1'b0;
    running      = 1'b1;
  endfunction

  function automatic void accept_command(bit [255:0] word);
    prim_count++;
    accepted_count++;
    if (word[1:0] == OP_RESOLVE) begin
      clear_values_t choices [$];
      tile_model     next [$];
      config_log.candidates(now_ns(), config_window_ns(), choices);
      foreach (candidates[i]) begin
        for (int j = 0; j < choices.size(); j++) begin
          tile_model tile = (j == choices.size() - 1) ? candidates[i] : candidates[i].duplicate();
          tile.resolve(choices[j]);
          next.push_back(tile);
        end
      end
      candidates = next;
    end else begin
      foreach (candidates[i])
        if (candidates[i].apply(word))
          bbox_pending = !bbox_error;
    end
  endfunction

  // CLK SIDE MONITOR
  always @(posedge clk) begin
    if (checking) begin
      if (!rst_n) begin
        clk_edges_released = 0;
        check_clk_gating("at a clk edge");
        if (!ring_rst_n)
          check_ring_gating("at a clk edge");
      end else begin
        if ($isunknown(prim_ready) || $isunknown(res_valid))
          fail("prim_ready or res_valid unknown out of reset");
        if (clk_edges_released <= CLK_RELEASE_EDGES + 1)
          clk_edges_released++;
        if (clk_edges_released <= CLK_RELEASE_EDGES + 1 && (prim_ready || res_valid))
          fail($sformatf("prim_ready or res_valid high at edge %0d after the release", clk_edges_released));
        if (!ring_rst_n)
          check_ring_gating("at a clk edge");
        if (ring_model.enable)
          config_possible = 1'b1;
        if (prim_ready && !config_possible)
          fail("prim_ready high before a configuration with ENABLE could be sent");

        if (res_held && (res_valid !== 1'b1 || res_data !== res_held_data || res_last !== res_held_last))
          fail("res_ beat changed or withdrawn before its transfer");
        if (res_valid && res_ready) begin
          check_expected_beat();
          check_beat();
        end
        res_held      = res_valid && !res_ready;
        res_held_data = res_data;
        res_held_last = res_last;

        if (tile_pending && prim_ready)
          clear_tile();
        idle_cycles++;
        if (prim_valid && prim_ready) begin
          accept_command(prim_data);
          idle_cycles = 0;
        end

        // A dropped command may set BBOX_ERROR as late as its issue, so
        // either value is taken until the block has drained.
        if (bbox_pending && idle_cycles > 64 && beats_outstanding() == 0) begin
          bbox_pending = 1'b0;
          bbox_error   = 1'b1;
        end
      end
      status_log.record(now_ns(), '{prim_count: prim_count, tile_count: tile_count, running: running,
                                    bbox_error: bbox_error, bbox_pending: bbox_pending});
    end
  end

  // PRIM DRIVER
  // Test code changes inputs a fifth of a period after the clk edge, so no
  // input moves in the same time step as the edge that samples it.
  realtime aligned_at = -1.0;

  task automatic next_cycle();
    @(posedge clk);
    #(clk_period_ns * 0.2ns);
    aligned_at = $realtime;
  endtask

  task automatic align();
    if ($realtime != aligned_at)
      next_cycle();
  endtask

  task automatic offer(bit [255:0] word);
    int target;
    align();
    target     = accepted_count + 1;
    prim_valid = 1'b1;
    prim_data  = word;
    while (accepted_count < target)
      next_cycle();
    prim_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    align();
    prim_valid = 1'b0;
    prim_data  = random_word();
    repeat (cycles)
      next_cycle();
  endtask

  // RES_READY PATTERNS
  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM, READY_TOGGLE} ready_mode_t;
  ready_mode_t ready_mode    = READY_HIGH;
  int          ready_percent = 100;

  always @(posedge clk) begin
    case (ready_mode)
      READY_HIGH:   res_ready <= 1'b1;
      READY_LOW:    res_ready <= 1'b0;
      READY_RANDOM: res_ready <= $urandom_range(99, 0) < ready_percent;
      READY_TOGGLE: res_ready <= ~res_ready;
      default:      res_ready <= 1'b1;
    endcase
  end

  // RING DRIVER
  typedef struct {
    flit_t flit;
    int    ticket;
  } ring_request_t;

  ring_request_t ring_requests [$];
  int            ring_in_ticket      = -1;
  int            next_ticket         = 0;
  int            background_percent  = 0;
  bit   [1:0]    ring_done   [int];
  flit_t         ring_result [int];
  real           ring_entered_ns [int];

  function automatic flit_t background_flit();
    flit_t flit = flit_t'({$urandom, $urandom});
    if ($urandom_range(1, 0) == 1) begin
      flit.node     = RING_NODE;
      flit.response = 1'b1;
    end else if (flit.node == RING_NODE) begin
      flit.node = ~RING_NODE;
    end
    return flit;
  endfunction

  // Requests wait until a flit can enter at the third edge after the
  // release. ring_send_early lets a test present them into the reset.
  bit ring_send_early = 1'b0;
  int driver_edges    = 0;

  always @(posedge ring_clk) begin
    driver_edges = ring_rst_n ? driver_edges + 1 : 0;
    if ((ring_send_early || (ring_rst_n && driver_edges >= RING_RELEASE_EDGES)) && ring_requests.size() > 0) begin
      ring_request_t request;
      request = ring_requests.pop_front();
      ring_in_valid  <= 1'b1;
      ring_in_data   <= request.flit;
      ring_in_ticket <= request.ticket;
    end else if ($urandom_range(99, 0) < background_percent) begin
      ring_in_valid  <= 1'b1;
      ring_in_data   <= background_flit();
      ring_in_ticket <= -1;
    end else begin
      ring_in_valid  <= 1'b0;
      ring_in_data   <= {$urandom, $urandom};
      ring_in_ticket <= -1;
    end
  end

  task automatic ring_post(bit write, bit [5:0] addr, bit [31:0] data, output int ticket);
    ticket = next_ticket++;
    ring_requests.push_back('{flit: '{node: RING_NODE, write: write, response: 1'b0, addr: addr, data: data},
                              ticket: ticket});
  endtask

  task automatic ring_wait(int ticket, output flit_t response);
    int cycles = 0;
    while (!ring_done.exists(ticket)) begin
      @(posedge ring_clk);
      if (++cycles > 400)
        fail($sformatf("ring request %0d never answered", ticket));
    end
    response = ring_result[ticket];
  endtask

  task automatic ring_access(bit write, bit [5:0] addr, bit [31:0] data, output flit_t response);
    int ticket;
    ring_post(write, addr, data, ticket);
    ring_wait(ticket, response);
  endtask

  task automatic ring_write(bit [5:0] addr, bit [31:0] data);
    flit_t response;
    ring_access(1'b1, addr, data, response);
  endtask

  task automatic ring_read(bit [5:0] addr, output bit [31:0] data);
    flit_t response;
    ring_access(1'b0, addr, data, response);
    data = response.data;
  endtask

  task automatic ring_drain();
    int cycles = 0;
    while (ring_requests.size() > 0 || ring_done.num() < next_ticket) begin
      @(posedge ring_clk);
      if (++cycles > 2000)
        fail("ring requests not drained");
    end
  endtask

  // RING MONITOR
  bit    ring_expect_valid    = 1'b0;
  flit_t ring_expect_flit     = '0;
  bit    ring_expect_copy     = 1'b0;
  int    ring_expect_ticket   = -1;
  real   ring_expect_at_ns    = 0.0;
  int    ring_edges_released  = 0;

  function automatic bit copy_value_allowed(bit [5:0] addr, bit [31:0] data, real entered_ns);
    real from_ns = entered_ns - COPY_AGE_RING * ring_period_ns - 4 * clk_period_ns;
    real to_ns   = entered_ns + ring_period_ns;
    if (!rst_n || entered_ns - clk_reset_end_ns < (COPY_AGE_RING + 4) * ring_period_ns)
      from_ns = clk_reset_start_ns - COPY_AGE_RING * ring_period_ns - 4 * clk_period_ns;
    if (entered_ns - ring_reset_end_ns < (COPY_AGE_RING + 4) * ring_period_ns && data == 32'd0)
      return 1'b1;
    return status_log.seen(from_ns, to_ns, addr, data);
  endfunction

  function automatic void check_ring_output();
    flit_t seen;
    if (ring_out_valid !== ring_expect_valid)
      fail($sformatf("ring_out_valid is %b, expected %b", ring_out_valid, ring_expect_valid));
    if (!ring_expect_valid)
      return;
    if ($isunknown(ring_out_data))
      fail("ring_out_data unknown with ring_out_valid");
    seen = flit_t'(ring_out_data);
    if (ring_expect_copy) begin
      if (seen[47:32] !== ring_expect_flit[47:32] || !copy_value_allowed(seen.addr, seen.data, ring_expect_at_ns))
        fail($sformatf("ring read of register %02h gave %012h, no such value in the last %0d ring cycles",
                       seen.addr, ring_out_data, COPY_AGE_RING));
    end else if (ring_out_data !== ring_expect_flit) begin
      fail($sformatf("ring_out_data %012h, expected %012h", ring_out_data, ring_expect_flit));
    end
    if (ring_expect_ticket >= 0) begin
      ring_result[ring_expect_ticket] = seen;
      ring_done[ring_expect_ticket]   = 2'd1;
    end
  endfunction

  always @(posedge ring_clk) begin
    if (checking) begin
      if (!ring_rst_n) begin
        check_ring_gating("at a ring edge");
        if (ring_expect_valid && ring_expect_ticket >= 0)
          ring_done[ring_expect_ticket] = 2'd2;
        if (ring_in_valid && ring_in_ticket >= 0)
          ring_done[ring_in_ticket] = 2'd2;
        ring_expect_valid   = 1'b0;
        ring_edges_released = 0;
      end else begin
        if (ring_edges_released < RING_RELEASE_EDGES + 1)
          ring_edges_released++;
        check_ring_output();

        // The domain leaves reset at the second edge after the release, and
        // a flit that enters at or before it is lost.
        ring_expect_valid  = 1'b0;
        ring_expect_ticket = -1;
        ring_expect_at_ns  = now_ns();
        ring_expect_copy   = 1'b0;
        if (ring_in_valid && ring_edges_released <= RING_RELEASE_EDGES) begin
          if (ring_in_ticket >= 0)
            ring_done[ring_in_ticket] = 2'd2;
        end else if (ring_in_valid) begin
          bit served;
          bit config_sent;
          ring_expect_valid  = 1'b1;
          ring_expect_ticket = ring_in_ticket;
          if (ring_in_ticket >= 0)
            ring_entered_ns[ring_in_ticket] = now_ns();
          ring_expect_flit   = ring_model.serve(flit_t'(ring_in_data), served, config_sent);
          ring_expect_copy   = served && !ring_in_data[39] && ring_node_model::is_copy(ring_in_data[37:32]);
          if (config_sent)
            config_log.add(now_ns(), ring_model.clear_values());
        end
      end
    end
  end

  // STIMULUS TASKS
  function automatic bit [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic command_t command_in_box(bit [1:0] op, int x0, int x1, int y0, int y1);
    command_t command = command_t'(random_word());
    command.op = op;
    command.x0 = 5'(x0);
    command.x1 = 5'(x1);
    command.y0 = 5'(y0);
    command.y1 = 5'(y1);
    return command;
  endfunction

  function automatic bit [255:0] resolve_word();
    command_t command = command_t'(random_word());
    command.op = OP_RESOLVE;
    return command;
  endfunction

  function automatic bit [11:0] random_coefficient();
    bit signed [11:0] value = 12'($urandom);
    return value >>> $urandom_range(11, 0);
  endfunction

  // An edge that keeps every sample of the box covered, sometimes with a
  // sample exactly on it.
  function automatic edge_t covering_edge(command_t command);
    edge_t  result;
    longint lowest = 64'sh7FFFFFFFFFFFFFFF;
    longint slack;
    result.a = random_coefficient();
    result.b = random_coefficient();
    result.c = '0;
    for (int py = int'(command.y0); py <= int'(command.y1); py++)
      for (int px = int'(command.x0); px <= int'(command.x1); px++)
        for (int s = 0; s < 4; s++) begin
          longint value = edge_value(result, sample_x(px, s), sample_y(py, s));
          if (value < lowest)
            lowest = value;
        end
    slack = ($urandom_range(3, 0) == 0) ? 0 : longint'($urandom_range(1023, 0)) << $urandom_range(10, 0);
    result.c = 24'(slack - lowest);
    return result;
  endfunction

  function automatic command_t cover_box(command_t command);
    for (int i = 0; i < 3; i++)
      command.edges[i] = covering_edge(command);
    return command;
  endfunction

  function automatic longint lowest_depth_fraction(command_t command);
    longint lowest = 64'sh7FFFFFFFFFFFFFFF;
    for (int py = int'(command.y0); py <= int'(command.y1); py++)
      for (int px = int'(command.x0); px <= int'(command.x1); px++)
        for (int s = 0; s < 4; s++) begin
          longint value = depth_fraction(command, sample_x(px, s), sample_y(py, s));
          if (value < lowest)
            lowest = value;
        end
    return lowest;
  endfunction

  function automatic command_t flat_depth(command_t command, bit [23:0] depth);
    command.z0   = {depth, 4'($urandom)};
    command.dzdx = '0;
    command.dzdy = '0;
    return command;
  endfunction

  // plane strictly behind limit
  function automatic command_t depth_behind(command_t command, bit [23:0] limit);
    if (limit == 24'(DEPTH_MAX))
      fail("no depth lies behind the far plane");
    for (int attempt = 0; attempt < 24; attempt++) begin
      bit signed [19:0] dzdx = 20'($urandom);
      bit signed [19:0] dzdy = 20'($urandom);
      longint needed;
      longint z0_lowest;
      command.zexp = (attempt < 12) ? 5'($urandom) : 5'd0;
      command.dzdx = dzdx >>> $urandom_range(19, attempt < 12 ? 0 : 10);
      command.dzdy = dzdy >>> $urandom_range(19, attempt < 12 ? 0 : 10);
      command.z0   = '0;
      needed    = (longint'(limit) + 1) * 4096 - lowest_depth_fraction(command);
      z0_lowest = (needed <= 0) ? 0 : (needed + 255) / 256;
      if (z0_lowest <= 28'hFFFFFFF) begin
        longint room = 28'hFFFFFFF - z0_lowest;
        longint step = longint'($urandom) % (room + 1);
        command.z0 = 28'(z0_lowest + step);
        return command;
      end
    end
    return flat_depth(command, limit + 24'd1);
  endfunction

  // plane near a centre depth
  function automatic command_t depth_near(command_t command, bit [23:0] centre, int spread);
    bit signed [19:0] dzdx = 20'($urandom);
    bit signed [19:0] dzdy = 20'($urandom);
    int     x = SAMPLE_UNIT * (int'(command.x0) + int'(command.x1) + 1) / 2;
    int     y = SAMPLE_UNIT * (int'(command.y0) + int'(command.y1) + 1) / 2;
    longint target;
    longint z0;
    command.zexp = ($urandom_range(3, 0) == 0) ? 5'($urandom) : 5'($urandom_range(4, 0));
    command.dzdx = dzdx >>> $urandom_range(19, 6);
    command.dzdy = dzdy >>> $urandom_range(19, 6);
    command.z0   = '0;
    target = longint'(centre) + longint'($urandom_range(2 * spread, 0)) - spread;
    z0 = (target * 4096 - depth_fraction(command, x, y)) / 256;
    if (z0 < 0)
      z0 = 0;
    if (z0 > 28'hFFFFFFF)
      z0 = 28'hFFFFFFF;
    command.z0 = 28'(z0);
    return command;
  endfunction

  // triangle around the box
  function automatic command_t triangle(command_t command);
    int x [3];
    int y [3];
    int xlo = SAMPLE_UNIT * int'(command.x0) - 24;
    int xhi = SAMPLE_UNIT * (int'(command.x1) + 1) + 24;
    int ylo = SAMPLE_UNIT * int'(command.y0) - 24;
    int yhi = SAMPLE_UNIT * (int'(command.y1) + 1) + 24;
    for (int i = 0; i < 3; i++) begin
      x[i] = $urandom_range(xhi - xlo, 0) + xlo;
      y[i] = $urandom_range(yhi - ylo, 0) + ylo;
    end
    for (int i = 0; i < 3; i++) begin
      int     j = (i + 1) % 3;
      int     k = (i + 2) % 3;
      longint a = y[i] - y[j];
      longint b = x[j] - x[i];
      longint c = -(a * x[i] + b * y[i]);
      if (a * x[k] + b * y[k] + c < 0) begin
        a = -a;
        b = -b;
        c = -c;
      end
      if ($urandom_range(2, 0) == 0)
        c = c - 1;
      command.edges[i] = '{a: 12'(a), b: 12'(b), c: 24'(c)};
    end
    return command;
  endfunction

  function automatic clear_values_t random_clear_values();
    clear_values_t values;
    values.depth   = 24'($urandom_range(24'hFFFFFF, 24'h600000));
    values.stencil = 8'($urandom);
    values.tag     = 16'($urandom);
    return values;
  endfunction

  function automatic bit [23:0] stored_depth(int px, int py, int s);
    return candidates[0].depth[sample_index(px, py, s)];
  endfunction

  function automatic bit [23:0] nearest_in_box(command_t command);
    bit [23:0] nearest = 24'(DEPTH_MAX);
    for (int py = int'(command.y0); py <= int'(command.y1); py++)
      for (int px = int'(command.x0); px <= int'(command.x1); px++)
        for (int s = 0; s < 4; s++)
          if (stored_depth(px, py, s) < nearest)
            nearest = stored_depth(px, py, s);
    return nearest;
  endfunction

  function automatic bit [23:0] farthest_in_box(command_t command);
    bit [23:0] farthest = '0;
    for (int py = int'(command.y0); py <= int'(command.y1); py++)
      for (int px = int'(command.x0); px <= int'(command.x1); px++)
        for (int s = 0; s < 4; s++)
          if (stored_depth(px, py, s) > farthest)
            farthest = stored_depth(px, py, s);
    return farthest;
  endfunction

  // primitive for random tiles
  function automatic command_t random_primitive(bit [23:0] base, int spread);
    int       width  = ($urandom_range(9, 0) == 0) ? $urandom_range(32, 1) : $urandom_range(8, 1);
    int       height = ($urandom_range(9, 0) == 0) ? $urandom_range(32, 1) : $urandom_range(8, 1);
    int       x0     = $urandom_range(32 - width, 0);
    int       y0     = $urandom_range(32 - height, 0);
    int       kind   = $urandom_range(99, 0);
    bit [1:0] op     = ($urandom_range(9, 0) < 4) ? OP_OPAQUE : 2'($urandom_range(2, 1));
    command_t command = command_in_box(op, x0, x0 + width - 1, y0, y0 + height - 1);
    if (kind < 3) begin
      int first = $urandom_range(31, 1);
      int last  = $urandom_range(first - 1, 0);
      if ($urandom_range(1, 0) == 1)
        return command_in_box(op, first, last, y0, y0 + height - 1);
      return command_in_box(op, x0, x0 + width - 1, first, last);
    end
    if (kind < 8)
      return command;
    if (kind < 20)
      command = cover_box(command);
    else
      command = triangle(command);
    if (op != OP_OPAQUE && $urandom_range(3, 0) == 0 && nearest_in_box(command) != 24'(DEPTH_MAX))
      return depth_behind(command, nearest_in_box(command));
    return depth_near(command, base, spread);
  endfunction

  // START-UP
  task automatic configure(clear_values_t values);
    ring_write(ADDR_CLEAR_DEPTH, {8'($urandom), values.depth});
    ring_write(ADDR_CLEAR_STENCIL, {24'($urandom), values.stencil});
    ring_write(ADDR_CLEAR_TAG, {16'($urandom), values.tag});
    ring_write(ADDR_CTRL, {31'($urandom), 1'b1});
  endtask

  task automatic wait_ready();
    int cycles = 0;
    while (prim_ready !== 1'b1) begin
      next_cycle();
      if (++cycles > 120 * ring_period_ns / clk_period_ns)
        fail("prim_ready never rose");
    end
  endtask

  task automatic start_up(clear_values_t values);
    #0.1ns;
    checking   = 1'b1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (48)
      next_cycle();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    next_cycle();
    rst_n = 1'b1;
    repeat (8)
      next_cycle();
    configure(values);
    wait_ready();
    next_cycle();
  endtask

  // DRAINING
  task automatic wait_resolved();
    int cycles = 0;
    int taken  = beats_taken;
    while (beats_outstanding() > 0) begin
      next_cycle();
      if (beats_taken != taken) begin
        taken  = beats_taken;
        cycles = 0;
      end else if (++cycles > 3000) begin
        fail($sformatf("resolve stalled with %0d beats outstanding", beats_outstanding()));
      end
    end
  endtask

  function automatic int total_writes();
    int total = 0;
    foreach (sram_activity_pkg::write_count[name])
      total += sram_activity_pkg::write_count[name];
    return total;
  endfunction

  task automatic wait_writes_quiet(int quiet_cycles, bit first_write);
    int cycles = 0;
    int quiet  = 0;
    int count  = total_writes();
    while (first_write && total_writes() == count) begin
      next_cycle();
      if (++cycles > 2000)
        fail("no SRAM write after the command");
    end
    count = total_writes();
    while (quiet < quiet_cycles) begin
      next_cycle();
      if (total_writes() != count) begin
        count = total_writes();
        quiet = 0;
      end else begin
        quiet++;
      end
      if (++cycles > 20000)
        fail("SRAM writes never stopped");
    end
  endtask

  task automatic read_status_registers();
    bit [31:0] data;
    ring_read(ADDR_STATUS, data);
    ring_read(ADDR_PRIM_COUNT, data);
    ring_read(ADDR_TILE_COUNT, data);
  endtask

  task automatic quiet_status_read();
    idle(64 + int'((COPY_AGE_RING + 4) * ring_period_ns / clk_period_ns));
    read_status_registers();
  endtask

  task automatic finish_test();
    bit [31:0] data;
    wait_resolved();
    quiet_status_read();
    for (int addr = 0; addr < 8; addr++)
      ring_read(6'(addr), data);
    ring_drain();
    if (beats_outstanding() != 0)
      fail("beats still outstanding at the end");
    if (!failed) begin
      $display("accepted %0d commands, %0d beats, %0d tiles", prim_count, beats_taken, tile_count);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // TEST: VIRUS
  function automatic bit [255:0] shadow_column(int index, bit [23:0] behind);
    int       px   = index % TILE_PIXELS;
    int       band = (index / TILE_PIXELS) % 4;
    bit [1:0] face = (index % 2 == 0) ? OP_SHADOW_BACK : OP_SHADOW_FRONT;
    command_t command = command_in_box(face, px, px, LANES * band, LANES * band + LANES - 1);
    command = cover_box(command);
    return depth_behind(command, behind);
  endfunction

  task automatic check_shadow_activity(int primitives);
    int  macros = 0;
    int  total  = 0;
    real first_ns = 1.0e18;
    real last_ns  = -1.0;
    real fill;
    foreach (sram_activity_pkg::write_count[name]) begin
      real from_ns = sram_activity_pkg::first_write[name] / 1ns;
      real to_ns   = sram_activity_pkg::last_write[name] / 1ns;
      int  span    = $rtoi((to_ns - from_ns) / clk_period_ns + 0.5) + 1;
      if (sram_activity_pkg::write_count[name] != span)
        fail($sformatf("bubble in %s: %0d writes over %0d cycles", name,
                       sram_activity_pkg::write_count[name], span));
      macros++;
      total += sram_activity_pkg::write_count[name];
      if (from_ns < first_ns)
        first_ns = from_ns;
      if (to_ns > last_ns)
        last_ns = to_ns;
    end
    if (macros != 2 * LANES)
      fail($sformatf("%0d macros written in the shadow phase, expected %0d", macros, 2 * LANES));
    fill = 2.0 * total / ((last_ns - first_ns) + clk_period_ns) * 1000.0;
    $display("shadow phase: %0d primitives, %0d writes", primitives, total);
    $display("FIGURE shadow_from_ns %0d", $rtoi(first_ns));
    $display("FIGURE shadow_to_ns %0d", $rtoi(last_ns + 0.999));
    $display("FIGURE fill_rate_msps %0d", $rtoi(fill));
  endtask

  task automatic test_virus();
    clear_values_t values = random_clear_values();
    command_t      command;
    bit [23:0]     opaque_far;
    start_up(values);
    wait_writes_quiet(16, 1'b0);

    // opaque pass
    $display("FIGURE opaque_from_ns %0d", $rtoi(now_ns()));
    command = cover_box(command_in_box(OP_OPAQUE, 0, TILE_PIXELS - 1, 0, TILE_PIXELS - 1));
    command = flat_depth(command, 24'h000800);
    command.zexp = 5'd0;
    command.dzdx = 20'($signed(10'($urandom)));
    command.dzdy = 20'($signed(10'($urandom)));
    offer(command);
    wait_writes_quiet(32, 1'b1);
    opaque_far = farthest_in_box(command);

    // shadow phase
    sram_activity_pkg::clear();
    for (int i = 0; i < shadow_count; i++)
      offer(shadow_column(i, opaque_far));
    wait_writes_quiet(32, 1'b1);
    check_shadow_activity(shadow_count);

    // final resolve
    offer(resolve_word());
    wait_resolved();
    $display("FIGURE resolve_to_ns %0d", $rtoi(last_beat_ns + 0.999));
    finish_test();
  endtask

  // TEST: RANDOM TILES
  task automatic random_tile(int commands, bit [23:0] base, int spread, int gap_percent);
    for (int i = 0; i < commands; i++) begin
      offer(random_primitive(base, spread));
      if ($urandom_range(99, 0) < gap_percent)
        idle($urandom_range(6, 1));
    end
    offer(resolve_word());
  endtask

  task automatic status_poller();
    bit [31:0] data;
    forever begin
      repeat ($urandom_range(30, 4))
        @(posedge ring_clk);
      ring_read(6'($urandom_range(7, 0)), data);
    end
  endtask

  task automatic test_random();
    clear_values_t values = random_clear_values();
    start_up(values);
    ready_mode         = READY_RANDOM;
    background_percent = 20;
    fork
      status_poller();
    join_none
    for (int tile = 0; tile < 10; tile++) begin
      bit [23:0] base = 24'($urandom_range(24'hF00000, 24'h100000));
      ready_percent = $urandom_range(100, 15);
      random_tile($urandom_range(90, 30), base, $urandom_range(24'h80000, 16), $urandom_range(40, 0));
      if ($urandom_range(3, 0) == 0)
        offer(resolve_word());
    end
    disable fork;
    background_percent = 0;
    ready_mode = READY_HIGH;
    finish_test();
  endtask

  // TEST: FORWARDING AND WALK ORDER
  function automatic command_t single_pixel(bit [1:0] op, int px, int py);
    command_t command = command_in_box(op, px, px, py, py);
    if ($urandom_range(3, 0) == 0)
      return triangle(command);
    return cover_box(command);
  endfunction

  function automatic bit [255:0] other_lane_command(int lane);
    int py = (lane + $urandom_range(LANES - 1, 1)) % LANES + LANES * $urandom_range(3, 0);
    int px = $urandom_range(TILE_PIXELS - 1, 0);
    return depth_near(single_pixel(2'($urandom_range(2, 0)), px, py), 24'h780000, 24'h10000);
  endfunction

  // The second visit gets a depth between the first visit's depth and the
  // stored one, so a stale read changes the outcome.
  task automatic revisit(int lane, int distance);
    int        py     = lane + LANES * $urandom_range(3, 0);
    int        px     = $urandom_range(TILE_PIXELS - 1, 0);
    bit [23:0] stored = stored_depth(px, py, 0);
    bit [23:0] first_depth;
    bit [23:0] second_depth;
    bit [1:0]  first_op  = 2'($urandom_range(2, 0));
    bit [1:0]  second_op = 2'($urandom_range(2, 0));
    if (stored < 24'h001000 || stored > 24'hFF0000)
      stored = 24'h800000;
    if (first_op == OP_OPAQUE)
      first_depth = stored - 24'($urandom_range(200, 40));
    else
      first_depth = stored + 24'($urandom_range(200, 40) - 100);
    if ($urandom_range(3, 0) == 0)
      second_depth = first_depth - 24'($urandom_range(30, 1));
    else
      second_depth = first_depth + 24'($urandom_range(30, 1));
    offer(flat_depth(cover_box(command_in_box(first_op, px, px, py, py)), first_depth));
    for (int i = 1; i < distance; i++) begin
      int other_px = (px + i) % TILE_PIXELS;
      if ($urandom_range(2, 0) == 0)
        offer(other_lane_command(lane));
      offer(depth_near(single_pixel(2'($urandom_range(2, 0)), other_px, py), first_depth, 64));
    end
    offer(flat_depth(cover_box(command_in_box(second_op, px, px, py, py)), second_depth));
  endtask

  task automatic dr01_cases(clear_values_t values);
    command_t command;

    // full-tile opaque then resolve
    command = cover_box(command_in_box(OP_OPAQUE, 0, TILE_PIXELS - 1, 0, TILE_PIXELS - 1));
    offer(depth_near(command, 24'h000200, 16));
    offer(resolve_word());

    // pixel 0 shadow then resolve
    offer(flat_depth(cover_box(command_in_box(OP_SHADOW_BACK, 0, 0, 0, 0)), values.depth + 24'h1000));
    offer(resolve_word());
    offer(flat_depth(cover_box(command_in_box(OP_SHADOW_FRONT, 0, 0, 0, LANES - 1)), values.depth + 24'h1000));
    offer(resolve_word());

    // resolve then pixel 127 opaque
    offer(flat_depth(cover_box(command_in_box(OP_OPAQUE, TILE_PIXELS - 1, TILE_PIXELS - 1,
                                              TILE_PIXELS - LANES, TILE_PIXELS - 1)), 24'h000010));
    offer(resolve_word());
    offer(flat_depth(cover_box(command_in_box(OP_OPAQUE, TILE_PIXELS - 1, TILE_PIXELS - 1,
                                              TILE_PIXELS - 1, TILE_PIXELS - 1)), 24'h000100));
    offer(flat_depth(cover_box(command_in_box(OP_OPAQUE, TILE_PIXELS - 1, TILE_PIXELS - 1,
                                              TILE_PIXELS - LANES, TILE_PIXELS - LANES)), 24'h000100));
    offer(resolve_word());
  endtask

  function automatic command_t pixel_command(bit [1:0] op, int px, int py, bit [23:0] depth, bit [15:0] tag);
    command_t command = flat_depth(cover_box(command_in_box(op, px, px, py, py)), depth);
    command.tag = tag;
    return command;
  endfunction

  task automatic offer_after(int gap, bit [255:0] word);
    idle(gap);
    offer(word);
  endtask

  // The later commands hit the pixel while the earlier write is still in
  // the read-modify-write pipeline. Every gap from 0 to 4 idle cycles is
  // tried, which covers forwarding from one, two and three pixels ahead.
  task automatic pipeline_cases();
    for (int gap = 0; gap <= 4; gap++) begin
      int        lane = $urandom_range(LANES - 1, 0);
      int        px   = $urandom_range(TILE_PIXELS - 1, 0);
      int        py   = lane + LANES * $urandom_range(3, 0);
      bit [23:0] depth;

      // opaque, front face, back face
      depth = nearest_in_box(command_in_box(OP_OPAQUE, px, px, py, py)) - 24'h1000;
      offer(pixel_command(OP_OPAQUE, px, py, depth, 16'($urandom)));
      offer_after(gap, pixel_command(OP_SHADOW_FRONT, px, py, depth, 16'($urandom)));
      offer_after(gap, pixel_command(OP_SHADOW_BACK, px, py, depth + 24'h100, 16'($urandom)));

      // opaque then back face
      px    = (px + 1) % TILE_PIXELS;
      depth = nearest_in_box(command_in_box(OP_OPAQUE, px, px, py, py)) - 24'h1000;
      offer(pixel_command(OP_OPAQUE, px, py, depth, 16'($urandom)));
      offer_after(gap, pixel_command(OP_SHADOW_BACK, px, py, depth + 24'h1, 16'($urandom)));

      // two failing back faces
      depth = farthest_in_box(command_in_box(OP_OPAQUE, px, px, py, py)) + 24'h10;
      offer(pixel_command(OP_SHADOW_BACK, px, py, depth, 16'($urandom)));
      offer_after(gap, pixel_command(OP_SHADOW_BACK, px, py, depth, 16'($urandom)));
      offer_after(gap, pixel_command(OP_SHADOW_FRONT, px, py, depth, 16'($urandom)));

      // later opaque passes, then fails
      px    = (px + 7) % TILE_PIXELS;
      depth = nearest_in_box(command_in_box(OP_OPAQUE, px, px, py, py)) - 24'h1000;
      offer(pixel_command(OP_OPAQUE, px, py, depth, 16'($urandom)));
      offer_after(gap, pixel_command(OP_OPAQUE, px, py, depth - 24'h1, 16'($urandom)));
      offer_after(gap, pixel_command(OP_OPAQUE, px, py, depth, 16'($urandom)));
      offer_after(gap, pixel_command(OP_OPAQUE, px, py, depth - 24'h1, 16'($urandom)));
    end
    offer(resolve_word());
  endtask

  // Pixel 0 of a lane is the first that the walk reads.
  task automatic resolve_behind_cases(bit [23:0] clear_depth);
    for (int gap = 0; gap <= 3; gap++) begin
      int lane = $urandom_range(LANES - 1, 0);
      offer(pixel_command(OP_OPAQUE, 0, lane, clear_depth - 24'h100, 16'($urandom)));
      offer_after(gap, resolve_word());
      lane = $urandom_range(LANES - 1, 0);
      offer(pixel_command(OP_SHADOW_BACK, 0, lane, clear_depth + 24'h100, 16'($urandom)));
      offer_after(gap, resolve_word());
    end

    // An opaque right behind a resolve must test against the clear depth.
    offer(pixel_command(OP_OPAQUE, 0, 3, 24'h000020, 16'($urandom)));
    offer(pixel_command(OP_OPAQUE, TILE_PIXELS - 1, TILE_PIXELS - 5, 24'h000020, 16'($urandom)));
    offer(resolve_word());
    offer(pixel_command(OP_OPAQUE, 0, 3, 24'h000400, 16'($urandom)));
    offer(pixel_command(OP_OPAQUE, TILE_PIXELS - 1, TILE_PIXELS - 5, 24'h000400, 16'($urandom)));
    offer(resolve_word());
  endtask

  // A wall from 0x100000 to 0xF00000 over 16 pixels needs 57,344 depth
  // units a sample unit, which only zexp = 12 encodes. An opaque surface
  // between the ends makes the depth test change along the wall.
  function automatic command_t wall(bit [1:0] op, int x0, int x1, int y0, int y1, bit [23:0] start,
                                     int slope, bit along_y, bit [4:0] zexp);
    command_t command = cover_box(command_in_box(op, x0, x1, y0, y1));
    command.z0   = 28'({start, 4'd0});
    command.zexp = zexp;
    command.dzdx = along_y ? 20'd0 : 20'(slope);
    command.dzdy = along_y ? 20'(slope) : 20'd0;
    return command;
  endfunction

  task automatic shadow_walls();
    command_t surface;
    surface = cover_box(command_in_box(OP_OPAQUE, 0, TILE_PIXELS - 1, 0, TILE_PIXELS - 1));
    surface = flat_depth(surface, 24'h700000);
    surface.zexp = 5'd0;
    surface.dzdx = 20'($signed(12'($urandom)));
    surface.dzdy = 20'($signed(12'($urandom)));
    offer(surface);
    offer(wall(OP_SHADOW_BACK, 0, 15, 0, TILE_PIXELS - 1, 24'h100000, 57344, 1'b0, 5'd12));
    offer(wall(OP_SHADOW_BACK, 0, TILE_PIXELS - 1, 0, 15, 24'h100000, 57344, 1'b1, 5'd12));
    offer(wall(OP_SHADOW_FRONT, 0, TILE_PIXELS - 1, 0, TILE_PIXELS - 1, 24'hF00000, -57344, 1'b0, 5'd12));
    offer(wall(OP_SHADOW_BACK, 0, TILE_PIXELS - 1, 8, 23, 24'h100000, 57344, 1'b0, 5'd31));
    offer(wall(OP_SHADOW_FRONT, 4, 27, 0, TILE_PIXELS - 1, 24'hF00000, -57344, 1'b1, 5'd17));
    offer(resolve_word());
  endtask

  // Flat opaque planes near the far corner with zexp = 0, where the
  // slopes alone decide the low depth bits.
  task automatic far_corner_planes();
    for (int i = 0; i < 12; i++) begin
      command_t first = cover_box(command_in_box(OP_OPAQUE, 24, TILE_PIXELS - 1, 24, TILE_PIXELS - 1));
      command_t second;
      longint   z0;
      first.zexp = 5'd0;
      first.dzdx = 20'($urandom);
      first.dzdy = 20'($urandom);
      first.z0   = '0;
      z0 = (longint'(24'h400000) * 4096 - depth_fraction(first, 510, 510)) / 256;
      first.z0 = 28'(z0);
      offer(first);
      second      = first;
      second.tag  = 16'($urandom);
      second.z0   = first.z0 + 28'($signed(5'($urandom)));
      second.dzdx = first.dzdx + 20'($signed(2'($urandom)));
      second.dzdy = first.dzdy + 20'($signed(2'($urandom)));
      second      = cover_box(second);
      offer(second);
      second.op = 2'($urandom_range(2, 1));
      second.z0 = first.z0 + 28'($signed(3'($urandom)));
      offer(second);
      if (i % 4 == 3)
        offer(resolve_word());
    end
  endtask

  task automatic test_forwarding();
    clear_values_t values = random_clear_values();
    command_t      command;
    values.depth = 24'h800000;
    start_up(values);

    // revisits one to four lane commands later
    for (int round = 0; round < 16; round++)
      for (int distance = 1; distance <= 4; distance++)
        revisit($urandom_range(LANES - 1, 0), distance);

    // one pixel in every command
    for (int i = 0; i < 24; i++) begin
      int px = $urandom_range(TILE_PIXELS - 1, 0);
      int py = $urandom_range(TILE_PIXELS - 1, 0);
      offer(depth_near(single_pixel(2'($urandom_range(2, 0)), px, py), stored_depth(px, py, 1), 40));
    end

    // opaque then shadow on one pixel
    for (int i = 0; i < 16; i++) begin
      int        px = $urandom_range(TILE_PIXELS - 1, 0);
      int        py = $urandom_range(TILE_PIXELS - 1, 0);
      bit [23:0] near = nearest_in_box(command_in_box(OP_OPAQUE, px, px, py, py)) - 24'd300;
      offer(flat_depth(cover_box(command_in_box(OP_OPAQUE, px, px, py, py)), near));
      offer(flat_depth(cover_box(command_in_box(2'($urandom_range(2, 1)), px, px, py, py)), near + 24'd100));
    end
    offer(resolve_word());

    // small overlapping primitives
    for (int i = 0; i < 160; i++) begin
      int x0 = $urandom_range(5, 0);
      int y0 = $urandom_range(9, 0);
      command = command_in_box(2'($urandom_range(2, 0)), x0, x0 + $urandom_range(2, 0),
                               y0, y0 + $urandom_range(3, 0));
      command = ($urandom_range(1, 0) == 1) ? triangle(command) : cover_box(command);
      offer(depth_near(command, 24'h7FFF00, 400));
    end
    offer(resolve_word());

    dr01_cases(values);
    pipeline_cases();
    resolve_behind_cases(values.depth);
    shadow_walls();
    far_corner_planes();
    finish_test();
  endtask

  // TEST: RES_ BACK-PRESSURE
  task automatic wait_beats(int count);
    int target = beats_taken + count;
    while (beats_taken < target)
      next_cycle();
  endtask

  task automatic test_backpressure();
    clear_values_t values = random_clear_values();
    bit [23:0]     base;
    start_up(values);
    base = values.depth - 24'h100000;
    for (int i = 0; i < 24; i++)
      offer(random_primitive(base, 24'h40000));
    offer(resolve_word());

    // long stalls in mid-resolve
    fork
      begin
        wait_beats(20);
        ready_mode = READY_LOW;
        repeat (400)
          next_cycle();
        ready_mode = READY_TOGGLE;
        repeat (151)
          next_cycle();
        ready_mode = READY_LOW;
        repeat (300)
          next_cycle();
        ready_mode = READY_TOGGLE;
      end
      begin
        for (int i = 0; i < 24; i++)
          offer(random_primitive(base, 24'h40000));
        offer(resolve_word());
        for (int i = 0; i < 6; i++)
          offer(random_primitive(base, 24'h40000));
        offer(resolve_word());
      end
    join
    wait_resolved();

    // resolve under low res_ready
    ready_mode = READY_LOW;
    for (int i = 0; i < 12; i++)
      offer(random_primitive(base, 24'h40000));
    offer(resolve_word());
    repeat (300)
      next_cycle();
    ready_mode = READY_HIGH;
    wait_beats(100);
    ready_mode = READY_LOW;
    offer(resolve_word());
    repeat (200)
      next_cycle();
    ready_mode = READY_RANDOM;
    ready_percent = 10;
    wait_resolved();

    // Two resolves in a row wait behind a stalled res_ until the FIFOs are full.
    ready_mode = READY_LOW;
    for (int i = 0; i < 8; i++)
      offer(random_primitive(base, 24'h40000));
    offer(resolve_word());
    offer(resolve_word());
    repeat (200)
      next_cycle();
    ready_mode = READY_HIGH;
    wait_resolved();
    finish_test();
  endtask

  // TEST: RING ACCESSES
  task automatic wait_ring_cycles(int cycles);
    repeat (cycles)
      @(posedge ring_clk);
  endtask

  task automatic random_primitives(int count);
    for (int i = 0; i < count; i++)
      offer(random_primitive(24'h400000, 24'h100000));
  endtask

  // empty boxes, one a cycle
  task automatic empty_box_stream(int count);
    align();
    prim_valid = 1'b1;
    for (int i = 0; i < count; i++) begin
      int start = accepted_count;
      int first = $urandom_range(TILE_PIXELS - 1, 1);
      prim_data = command_in_box(2'($urandom_range(2, 0)), first, first - 1, 0, TILE_PIXELS - 1);
      next_cycle();
      while (accepted_count == start)
        next_cycle();
    end
    prim_valid = 1'b0;
  endtask

  task automatic test_ring();
    clear_values_t values = random_clear_values();
    clear_values_t second = random_clear_values();
    flit_t         response;
    int            ticket;
    start_up(values);
    background_percent = 60;

    // every address read, written and read back
    for (int addr = 0; addr < 64; addr++)
      ring_post(1'b0, 6'(addr), $urandom, ticket);
    for (int addr = 1; addr < 64; addr++)
      ring_post(1'b1, 6'(addr), $urandom, ticket);
    ring_post(1'b1, ADDR_CTRL, {31'($urandom), 1'b1}, ticket);
    for (int addr = 0; addr < 64; addr++)
      ring_post(1'b0, 6'(addr), $urandom, ticket);
    ring_drain();

    // clear values written in mid-tile
    random_primitives(10);
    ring_write(ADDR_CLEAR_DEPTH, {8'd0, second.depth});
    ring_write(ADDR_CLEAR_STENCIL, {24'd0, second.stencil});
    ring_write(ADDR_CLEAR_TAG, {16'd0, second.tag});
    random_primitives(6);
    wait_ring_cycles(CONFIG_WINDOW_RING + 2);
    offer(resolve_word());
    random_primitives(10);

    // write just before a resolve
    ring_post(1'b1, ADDR_CLEAR_STENCIL, {24'd0, 8'($urandom)}, ticket);
    ring_post(1'b1, ADDR_CLEAR_TAG, {16'd0, 16'($urandom)}, ticket);
    ring_wait(ticket, response);
    repeat ($urandom_range(20, 0))
      next_cycle();
    offer(resolve_word());
    random_primitives(10);

    // resolve before the write flit
    wait_ring_cycles(CONFIG_WINDOW_RING + 2);
    offer(resolve_word());
    ring_write(ADDR_CLEAR_TAG, {16'd0, 16'($urandom)});
    random_primitives(6);
    offer(resolve_word());
    random_primitives(6);

    // writes while ENABLE is 0
    ring_write(ADDR_CTRL, 32'hFFFFFFFE);
    ring_write(ADDR_CLEAR_DEPTH, {8'd0, second.depth ^ 24'h0F0F0F});
    ring_write(ADDR_CLEAR_TAG, {16'd0, 16'($urandom)});
    wait_ring_cycles(CONFIG_WINDOW_RING + 2);
    offer(resolve_word());
    random_primitives(6);
    ring_write(ADDR_CTRL, 32'd1);
    wait_ring_cycles(CONFIG_WINDOW_RING + 2);
    offer(resolve_word());
    random_primitives(6);
    offer(resolve_word());

    // quiet counters, then BBOX_ERROR
    wait_resolved();
    quiet_status_read();
    offer(command_in_box(OP_SHADOW_BACK, 3, 2, 0, TILE_PIXELS - 1));
    quiet_status_read();
    random_primitives(6);
    offer(resolve_word());

    // PRIM_COUNT carries from bit 15 into bit 16
    watchdog_ns += 50000.0;
    empty_box_stream(32'h10000 + 8 - prim_count);
    quiet_status_read();
    random_primitives(6);
    offer(resolve_word());
    background_percent = 0;
    finish_test();
  endtask

  // TEST: CLK RESET ALONE
  // Asserts rst_n 200 ps before an edge at which both links would transfer.
  task automatic clk_reset_in_traffic(int cycles, bit [255:0] first_command);
    int waited = 0;
    forever begin
      @(posedge clk);
      #((clk_period_ns - 0.2) * 1ns);
      if (prim_valid && prim_ready && res_valid && res_ready)
        break;
      if (++waited > 2000)
        fail("no cycle with transfers in flight on prim_ and res_");
    end
    rst_n = 1'b0;
    #((cycles / 2) * clk_period_ns * 1ns);
    prim_valid = 1'b0;
    #((cycles - cycles / 2) * clk_period_ns * 1ns);
    rst_n      = 1'b1;
    prim_valid = 1'b1;
    prim_data  = first_command;
  endtask

  // Commands for one lane, offered while it runs its clear walk, fill its
  // queue and make the distributor wait for credits.
  task automatic queued_lane_stream(int lane, int count);
    int held = 0;
    for (int i = 0; i < count; i++) begin
      int       px = i % 4;
      int       py = lane + LANES * ((i / 4) % 2);
      int       start;
      bit [1:0] op = (i % 3 == 0) ? OP_OPAQUE : 2'($urandom_range(2, 1));
      align();
      start      = accepted_count;
      prim_valid = 1'b1;
      prim_data  = pixel_command(op, px, py, 24'h500000 - 24'(16 * count) + 24'(16 * $urandom_range(count, 0)),
                                 16'($urandom));
      next_cycle();
      while (accepted_count == start) begin
        held++;
        next_cycle();
      end
    end
    prim_valid = 1'b0;
    $display("lane %0d stream: %0d commands, %0d cycles held", lane, count, held);
  endtask

  // A second reset of exactly the minimum width starts one cycle after the
  // power-up reset ends. Commands are offered from the first cycle after
  // its release.
  task automatic start_up_second_reset(clear_values_t values, int lane);
    #0.1ns;
    checking   = 1'b1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (48)
      next_cycle();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    next_cycle();
    rst_n = 1'b1;
    next_cycle();
    rst_n = 1'b0;
    repeat (MIN_RESET_CYCLES)
      next_cycle();
    rst_n = 1'b1;
    fork
      configure(values);
      queued_lane_stream(lane, 40);
    join
    offer(resolve_word());
  endtask

  // Commands of the next tile are held back until the first beat leaves,
  // so the lane queues have room while the resolve streams.
  task automatic traffic_then_reset(int cycles, bit [255:0] first_command);
    int released;
    random_primitives(20);
    offer(resolve_word());
    while (res_valid !== 1'b1)
      next_cycle();
    fork
      forever begin
        offer(random_primitive(24'h300000, 24'h100000));
        if ($urandom_range(1, 0) == 0)
          offer(command_in_box(OP_SHADOW_BACK, 0, 0, 5, 4));
      end
      clk_reset_in_traffic(cycles, first_command);
    join_any
    disable fork;
    released = accepted_count;
    while (accepted_count == released)
      next_cycle();
    prim_valid = 1'b0;
  endtask

  task automatic test_clk_reset();
    clear_values_t values = random_clear_values();
    bit [31:0]     data;
    values.depth = 24'h5A5A5A;
    start_up_second_reset(values, $urandom_range(LANES - 1, 0));
    background_percent = 30;

    // minimum width, resolve offered at once
    traffic_then_reset(32, resolve_word());
    wait_resolved();
    for (int addr = 0; addr < 8; addr++)
      ring_read(6'(addr), data);

    // longer reset, then a primitive
    traffic_then_reset(90, flat_depth(cover_box(command_in_box(OP_SHADOW_FRONT, 4, 9, 2, 12)), 24'h700000));
    quiet_status_read();
    offer(command_in_box(OP_OPAQUE, 0, TILE_PIXELS - 1, 20, 3));
    quiet_status_read();
    random_primitives(10);
    offer(resolve_word());
    wait_resolved();

    // reset while ENABLE is 0
    quiet_status_read();
    ring_write(ADDR_CTRL, 32'd0);
    ring_write(ADDR_CLEAR_STENCIL, {24'd0, 8'($urandom)});
    next_cycle();
    #(clk_period_ns * 0.3ns);
    rst_n = 1'b0;
    repeat (40)
      next_cycle();
    rst_n = 1'b1;
    fork
      offer(resolve_word());
      begin
        wait_ring_cycles(COPY_AGE_RING + 4);
        read_status_registers();
        wait_ring_cycles(6);
        ring_write(ADDR_CTRL, 32'd1);
      end
    join
    random_primitives(10);
    offer(resolve_word());
    background_percent = 0;
    finish_test();
  endtask

  // TEST: RING RESET ALONE
  // Flits are presented so that they enter at the last edge of the reset
  // and at the first two after the release, and one enters at the third.
  task automatic ring_reset_in_traffic(int cycles);
    flit_t response;
    int    ticket;
    int    lost [3];
    fork
      begin
        random_primitives(40);
        offer(resolve_word());
      end
      begin
        wait_ring_cycles(4);
        ring_post(1'b0, ADDR_ID, $urandom, ticket);
        do
          @(posedge ring_clk);
        while (ring_in_ticket != ticket);
        #(ring_period_ns * 0.3ns);
        ring_rst_n = 1'b0;
        wait_ring_cycles(cycles - 2);
        #(ring_period_ns * 0.4ns);
        ring_send_early = 1'b1;
        ring_post(1'b1, ADDR_CLEAR_TAG, $urandom, lost[0]);
        wait_ring_cycles(1);
        #(ring_period_ns * 0.4ns);
        ring_post(1'b0, ADDR_ID, $urandom, lost[1]);
        wait_ring_cycles(1);
        #(ring_period_ns * 0.4ns);
        ring_post(1'b1, ADDR_CLEAR_STENCIL, $urandom, lost[2]);
        ring_post(1'b0, ADDR_CLEAR_DEPTH, $urandom, ticket);
        ring_rst_n = 1'b1;
        ring_wait(ticket, response);
        ring_send_early = 1'b0;
        foreach (lost[i])
          if (ring_done[lost[i]] != 2'd2)
            fail($sformatf("ring flit %0d presented around the release was served", i));
        if (ring_done[ticket] != 2'd1)
          fail("ring access in the first ring cycle after the release was lost");
        if (response.data != 32'h00FFFFFF)
          fail($sformatf("CLEAR_DEPTH reads %08h after a ring reset", response.data));
      end
    join
  endtask

  task automatic test_ring_reset();
    clear_values_t values = random_clear_values();
    clear_values_t second = random_clear_values();
    bit [31:0]     data;
    start_up(values);
    background_percent = 40;
    wait_ring_cycles(CONFIG_WINDOW_RING + 2);

    // ring reset during primitives
    ring_reset_in_traffic(4);
    for (int addr = 0; addr < 8; addr++)
      ring_read(6'(addr), data);

    // rendering after the ring reset
    wait_ring_cycles(CONFIG_WINDOW_RING + 2);
    random_primitives(12);
    offer(resolve_word());

    // new values, ENABLE still 0
    ring_write(ADDR_CLEAR_DEPTH, {8'd0, second.depth});
    ring_write(ADDR_CLEAR_STENCIL, {24'd0, second.stencil});
    ring_write(ADDR_CLEAR_TAG, {16'd0, second.tag});
    wait_ring_cycles(CONFIG_WINDOW_RING + 2);
    random_primitives(12);
    offer(resolve_word());

    // ENABLE set again
    ring_write(ADDR_CTRL, 32'd1);
    wait_ring_cycles(CONFIG_WINDOW_RING + 2);
    random_primitives(12);
    offer(resolve_word());
    random_primitives(12);
    offer(resolve_word());

    // a longer ring reset
    ring_reset_in_traffic(9);
    for (int addr = 0; addr < 8; addr++)
      ring_read(6'(addr), data);
    configure(random_clear_values());
    wait_ring_cycles(CONFIG_WINDOW_RING + 2);
    random_primitives(12);
    offer(resolve_word());
    random_primitives(12);
    offer(resolve_word());
    background_percent = 0;
    finish_test();
  endtask

  // TEST: ONE-LANE STREAM
  task automatic lane_stream(int lane, int count);
    align();
    for (int i = 0; i < count; i++) begin
      int       py = lane + LANES * (i % 4);
      int       px = (i / 4) % TILE_PIXELS;
      int       start = accepted_count;
      command_t command = single_pixel(2'($urandom_range(2, 1)), px, py);
      prim_valid = 1'b1;
      prim_data  = depth_near(command, 24'h800000, 24'h1000);
      next_cycle();
      if (accepted_count == start && i >= 16)
        fail($sformatf("lane %0d stream not accepted at command %0d", lane, i));
      while (accepted_count == start)
        next_cycle();
    end
    idle(1);
  endtask

  task automatic test_lane_stream();
    clear_values_t values = random_clear_values();
    values.depth = 24'h800000;
    start_up(values);
    wait_writes_quiet(16, 1'b0);
    lane_stream(0, 600);
    wait_writes_quiet(16, 1'b0);
    lane_stream(7, 300);
    wait_writes_quiet(16, 1'b0);
    lane_stream(3, 200);
    offer(resolve_word());
    finish_test();
  endtask

  // TEST: DEPTH BITS
  // Every integer bit of the depth is tried clear over an equal stored depth and
  // set over a stored depth one unit lower, where a wrong value of that bit alone
  // on any sample changes the depth test. The stored depth is written one pixel
  // per lane and never passes an interpolator step, which would shift it with the
  // tested depth. The tested strips span all 32 rows, which takes every lane
  // through its column and row steps.
  task automatic depth_bit_case(int column, int bit_index, bit set);
    command_t  command;
    bit [23:0] depth = 24'($urandom);
    bit [23:0] stored;
    depth[bit_index] = set;
    stored = set ? depth - 24'd1 : depth;
    for (int band = 0; band < 4; band++)
      for (int px = column; px <= column + 1; px++)
        offer(flat_depth(cover_box(command_in_box(OP_OPAQUE, px, px, LANES * band, LANES * band + LANES - 1)),
                         stored));
    command = cover_box(command_in_box(OP_SHADOW_BACK, column, column + 1, 0, TILE_PIXELS - 1));
    offer(flat_depth(command, depth));
    command.op  = OP_OPAQUE;
    command.tag = 16'($urandom);
    offer(flat_depth(command, depth));
  endtask

  task automatic test_depth_bits();
    clear_values_t values = random_clear_values();
    int            strips = TILE_PIXELS / 2;
    values.depth = 24'(DEPTH_MAX);
    start_up(values);
    for (int set = 0; set < 2; set++)
      for (int bit_index = 0; bit_index < 24; bit_index++) begin
        int index = 24 * set + bit_index;
        depth_bit_case(2 * (index % strips), bit_index, set);
        if (index % strips == strips - 1)
          offer(resolve_word());
      end
    finish_test();
  endtask

  // TEST: CONFIGURATION AFTER A CLK RESET
  // The depth stays below the far plane, so that a pixel one unit behind it exists.
  function automatic clear_values_t changed_register(clear_values_t values, bit [5:0] addr);
    bit [23:0] old_depth = values.depth;
    case (addr)
      ADDR_CLEAR_DEPTH:
        while (values.depth == old_depth)
          values.depth = 24'($urandom_range(24'hEFFFFF, 24'h100000));
      ADDR_CLEAR_STENCIL: values.stencil = values.stencil + 8'($urandom_range(255, 1));
      default:            values.tag     = values.tag + 16'($urandom_range(16'hFFFF, 1));
    endcase
    return values;
  endfunction

  task automatic post_clear_register(clear_values_t values, bit [5:0] addr, output int ticket);
    case (addr)
      ADDR_CLEAR_DEPTH:   ring_post(1'b1, addr, {8'($urandom), values.depth}, ticket);
      ADDR_CLEAR_STENCIL: ring_post(1'b1, addr, {24'($urandom), values.stencil}, ticket);
      default:            ring_post(1'b1, addr, {16'($urandom), values.tag}, ticket);
    endcase
  endtask

  // The first tile after the release comes from the clear walk and the second from the
  // clear of the first RESOLVE. Two pixels of the second tile are written at the clear
  // depth and one unit behind it, so that the depth of that clear shows in the tags.
  task automatic check_first_tiles(clear_values_t values);
    tile_model first  = new();
    tile_model second = new();
    int        lane   = $urandom_range(LANES - 1, 0);
    command_t  level  = pixel_command(OP_OPAQUE, $urandom_range(TILE_PIXELS - 1, 0), lane,
                                      values.depth, 16'($urandom));
    command_t  behind = pixel_command(OP_OPAQUE, $urandom_range(TILE_PIXELS - 1, 0), lane + LANES,
                                      values.depth + 24'd1, 16'($urandom));
    first.clear(values);
    second.clear(values);
    void'(second.apply(level));
    void'(second.apply(behind));
    expected_tiles.delete();
    expected_tiles.push_back(first);
    expected_tiles.push_back(second);
    expected_index = 0;
    offer(resolve_word());
    offer(level);
    offer(behind);
    offer(resolve_word());
    wait_resolved();
    if (expected_tiles.size() != 0)
      fail("first two tiles after the clk release never left res_");
  endtask

  function automatic real ring_cycles_before_release(int ticket);
    if (!ring_entered_ns.exists(ticket))
      fail($sformatf("ring write %0d never entered", ticket));
    return (clk_reset_end_ns - ring_entered_ns[ticket]) / ring_period_ns;
  endfunction

  // new stencil early in a long reset, read back in it
  task automatic resets_after_write(ref clear_values_t values, input int rounds);
    for (int round = 0; round < rounds; round++) begin
      int written;
      int read_back;
      idle(100);
      rst_n = 1'b0;
      idle(10);
      values.stencil = 8'h22 + 8'(17 * round);
      post_clear_register(values, ADDR_CLEAR_STENCIL, written);
      ring_post(1'b0, ADDR_CLEAR_STENCIL, $urandom, read_back);
      idle(200);
      rst_n = 1'b1;
      check_first_tiles(values);
      $display("reset %0d: stencil %02h written %0.1f ring cycles before the release", round, values.stencil,
               ring_cycles_before_release(written));
    end
  endtask

  // The fall of rst_n is swept in steps of 3 cycles over the first 7 ring cycles after a
  // first write, the time in which its send runs, and a second write to the same
  // register follows in the reset.
  task automatic sends_open_at_fall(ref clear_values_t values, input int steps);
    for (int step = 0; step < steps; step++) begin
      bit [5:0] addr = 6'(ADDR_CLEAR_DEPTH + step % 3);
      int       ticket;
      real      entered_ns;
      idle(30);
      values = changed_register(values, addr);
      post_clear_register(values, addr, ticket);
      do
        @(posedge ring_clk);
      while (ring_in_ticket != ticket);
      entered_ns = now_ns();
      repeat (1 + 3 * step)
        next_cycle();
      rst_n = 1'b0;
      $display("fall %0.2f ring cycles after the write", (now_ns() - entered_ns) / ring_period_ns);

      idle(10);
      values = changed_register(values, addr);
      post_clear_register(values, addr, ticket);
      idle(110);
      rst_n = 1'b1;
      check_first_tiles(values);
    end
  endtask

  // A reset of the minimum width, with the write posted from 6 cycles before the
  // fall to 14 after it, so that it enters in the last ring cycles of the reset.
  task automatic short_resets_with_write(ref clear_values_t values);
    real closest = 1.0e9;
    for (int lead = -6; lead <= 14; lead += 4) begin
      int  ticket;
      real gap;
      idle(30);
      values = changed_register(values, ADDR_CLEAR_STENCIL);
      fork
        begin
          repeat (lead < 0 ? -lead : 0)
            next_cycle();
          rst_n = 1'b0;
          repeat (MIN_RESET_CYCLES)
            next_cycle();
          rst_n = 1'b1;
        end
        begin
          repeat (lead > 0 ? lead : 0)
            next_cycle();
          post_clear_register(values, ADDR_CLEAR_STENCIL, ticket);
        end
      join
      check_first_tiles(values);
      gap = ring_cycles_before_release(ticket);
      if (gap <= 0.0)
        fail("write of the short reset entered after the release");
      if (gap < closest)
        closest = gap;
      $display("short reset: stencil %02h written %0.2f ring cycles before the release", values.stencil, gap);
    end
    if (closest > 2.0)
      fail($sformatf("no write within 2 ring cycles of a short reset's release (closest %0.2f)", closest));
  endtask

  task automatic test_clk_reset_config();
    clear_values_t values = '{tag: 16'h1111, stencil: 8'h11, depth: 24'h123456};
    start_up(values);
    background_percent = 30;
    resets_after_write(values, 6);
    sends_open_at_fall(values, 18);
    short_resets_with_write(values);
    background_percent = 0;
    finish_test();
  endtask

  // TEST SELECTION
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("shadow_count=%d", shadow_count));
    void'($urandom(seed));
    case (test_name)
      "virus":       test_virus();
      "random":      test_random();
      "forwarding":  test_forwarding();
      "backpressure": test_backpressure();
      "ring":        test_ring();
      "clk_reset":   test_clk_reset();
      "ring_reset":  test_ring_reset();
      "lane_stream": test_lane_stream();
      "depth_bits":  test_depth_bits();
      "clk_reset_config": test_clk_reset_config();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
