// Reference model of the estampie tile, its resolve stream and its ring node.
package estampie_ref_pkg;

  // OPCODES
  localparam bit [1:0] OP_OPAQUE       = 2'd0;
  localparam bit [1:0] OP_SHADOW_BACK  = 2'd1;
  localparam bit [1:0] OP_SHADOW_FRONT = 2'd2;
  localparam bit [1:0] OP_RESOLVE      = 2'd3;

  // TILE GEOMETRY
  localparam int TILE_PIXELS = 32;
  localparam int LANES       = 8;
  localparam int SAMPLES     = 4096;
  localparam int BEATS       = 256;
  localparam int SAMPLE_UNIT = 16;       // sample units per pixel
  localparam int DEPTH_MAX   = 24'hFFFFFF;
  localparam int ZEXP_MAX    = 12;

  // RING NODE
  localparam bit [7:0]  RING_NODE          = 8'h2A;
  localparam bit [5:0]  ADDR_CTRL          = 6'h00;
  localparam bit [5:0]  ADDR_CLEAR_DEPTH   = 6'h01;
  localparam bit [5:0]  ADDR_CLEAR_STENCIL = 6'h02;
  localparam bit [5:0]  ADDR_CLEAR_TAG     = 6'h03;
  localparam bit [5:0]  ADDR_STATUS        = 6'h04;
  localparam bit [5:0]  ADDR_PRIM_COUNT    = 6'h05;
  localparam bit [5:0]  ADDR_TILE_COUNT    = 6'h06;
  localparam bit [5:0]  ADDR_ID            = 6'h07;
  localparam bit [31:0] ID_VALUE           = 32'h45535A01;
  localparam int        COPY_AGE_RING      = 16;  // ring cycles
  localparam int        CONFIG_WINDOW_RING = 12;  // ring cycles
  localparam int        RING_RELEASE_EDGES = 2;   // ring edges after ring_rst_n rises
  localparam int        CLK_RELEASE_EDGES  = 3;   // clk edges after rst_n rises
  localparam int        MIN_RESET_CYCLES   = 32;  // clk cycles of rst_n low

  // COMMAND WORD
  typedef struct packed {
    bit [23:0] c;
    bit [11:0] b;
    bit [11:0] a;
  } edge_t;

  typedef struct packed {
    bit            reserved;
    bit [4:0]      zexp;
    bit [15:0]     tag;
    bit [19:0]     dzdy;
    bit [19:0]     dzdx;
    bit [27:0]     z0;
    edge_t [2:0]   edges;
    bit [4:0]      y1;
    bit [4:0]      y0;
    bit [4:0]      x1;
    bit [4:0]      x0;
    bit [1:0]      op;
  } command_t;

  // RING FLIT
  typedef struct packed {
    bit [7:0]  node;
    bit        write;
    bit        response;
    bit [5:0]  addr;
    bit [31:0] data;
  } flit_t;

  typedef struct packed {
    bit [15:0] tag;
    bit [7:0]  stencil;
    bit [23:0] depth;
  } clear_values_t;

  // SAMPLE POSITIONS
  function automatic int sample_x(int px, int s);
    int offset [4] = '{6, 14, 2, 10};
    return SAMPLE_UNIT * px + offset[s];
  endfunction

  function automatic int sample_y(int py, int s);
    int offset [4] = '{2, 6, 10, 14};
    return SAMPLE_UNIT * py + offset[s];
  endfunction

  function automatic int sample_index(int px, int py, int s);
    return (py * TILE_PIXELS + px) * 4 + s;
  endfunction

  // COVERAGE
  function automatic longint edge_value(edge_t e, int x, int y);
    return longint'($signed(e.a)) * x + longint'($signed(e.b)) * y + longint'($signed(e.c));
  endfunction

  function automatic bit box_empty(command_t command);
    return command.x0 > command.x1 || command.y0 > command.y1;
  endfunction

  function automatic bit covered(command_t command, int x, int y);
    for (int i = 0; i < 3; i++)
      if (edge_value(command.edges[i], x, y) < 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // DEPTH
  function automatic longint depth_scale(bit [4:0] zexp);
    return longint'(1) << ((zexp > ZEXP_MAX) ? ZEXP_MAX : int'(zexp));
  endfunction

  function automatic longint depth_fraction(command_t command, int x, int y);
    longint scale = depth_scale(command.zexp);
    return longint'(command.z0) * 256
         + longint'($signed(command.dzdx)) * scale * x
         + longint'($signed(command.dzdy)) * scale * y;
  endfunction

  function automatic bit [23:0] clamp_depth(longint fraction);
    longint whole = fraction >>> 12;
    if (whole < 0)
      return 24'd0;
    if (whole > DEPTH_MAX)
      return 24'(DEPTH_MAX);
    return 24'(whole);
  endfunction

  function automatic bit [23:0] sample_depth(command_t command, int x, int y);
    return clamp_depth(depth_fraction(command, x, y));
  endfunction

  // TILE STATE
  class tile_model;
    bit [23:0]     depth   [SAMPLES];
    bit [7:0]      stencil [SAMPLES];
    bit [15:0]     tag     [SAMPLES];
    clear_values_t cleared_with;
    bit [383:0]    beats [$];

    function void clear(clear_values_t values);
      cleared_with = values;
      for (int i = 0; i < SAMPLES; i++) begin
        depth[i]   = values.depth;
        stencil[i] = values.stencil;
        tag[i]     = values.tag;
      end
    endfunction

    function tile_model duplicate();
      tile_model other = new();
      other.depth        = depth;
      other.stencil      = stencil;
      other.tag          = tag;
      other.cleared_with = cleared_with;
      other.beats        = beats;
      return other;
    endfunction

    // Returns 1 for a command that is dropped because its box is empty.
    function bit apply(bit [255:0] word);
      command_t command = command_t'(word);
      if (command.op == OP_RESOLVE)
        return 1'b0;
      if (box_empty(command))
        return 1'b1;
      for (int py = int'(command.y0); py <= int'(command.y1); py++)
        for (int px = int'(command.x0); px <= int'(command.x1); px++)
          for (int s = 0; s < 4; s++)
            update_sample(command, px, py, s);
      return 1'b0;
    endfunction

    function void update_sample(command_t command, int px, int py, int s);
      int x = sample_x(px, s);
      int y = sample_y(py, s);
      int index = sample_index(px, py, s);
      bit [23:0] new_depth;
      if (!covered(command, x, y))
        return;
      new_depth = sample_depth(command, x, y);
      case (command.op)
        OP_OPAQUE:
          if (new_depth <= depth[index]) begin
            depth[index] = new_depth;
            tag[index]   = command.tag;
          end
        OP_SHADOW_BACK:
          if (new_depth > depth[index])
            stencil[index] = stencil[index] + 8'd1;
        OP_SHADOW_FRONT:
          if (new_depth > depth[index])
            stencil[index] = stencil[index] - 8'd1;
        default: ;
      endcase
    endfunction

    // RESOLVE
    function bit [47:0] lane_field(int beat_number, int lane);
      int p  = beat_number / 2;
      int px = p % TILE_PIXELS;
      int py = LANES * (p / TILE_PIXELS) + lane;
      int s0 = 2 * (beat_number % 2);
      int first  = sample_index(px, py, s0);
      int second = sample_index(px, py, s0 + 1);
      return {tag[second], stencil[second], tag[first], stencil[first]};
    endfunction

    function bit [383:0] beat(int beat_number);
      bit [383:0] word;
      for (int lane = 0; lane < LANES; lane++)
        word[48 * lane +: 48] = lane_field(beat_number, lane);
      return word;
    endfunction

    function void resolve(clear_values_t values);
      for (int n = 0; n < BEATS; n++)
        beats.push_back(beat(n));
      clear(values);
    endfunction
  endclass

  // RING NODE REGISTERS
  class ring_node_model;
    bit        enable;
    bit [23:0] clear_depth;
    bit [7:0]  clear_stencil;
    bit [15:0] clear_tag;

    function new();
      reset();
    endfunction

    function void reset();
      enable        = 1'b0;
      clear_depth   = 24'hFFFFFF;
      clear_stencil = 8'h00;
      clear_tag     = 16'h0000;
    endfunction

    function clear_values_t clear_values();
      return '{tag: clear_tag, stencil: clear_stencil, depth: clear_depth};
    endfunction

    static function bit is_copy(bit [5:0] addr);
      return addr == ADDR_STATUS || addr == ADDR_PRIM_COUNT || addr == ADDR_TILE_COUNT;
    endfunction

    // Copy registers come back with data 0. The caller checks them against
    // the clk side history.
    function flit_t serve(flit_t flit, output bit served, output bit config_sent);
      flit_t result = flit;
      served      = flit.node == RING_NODE && !flit.response;
      config_sent = 1'b0;
      if (!served)
        return result;
      result.response = 1'b1;
      if (flit.write) begin
        case (flit.addr)
          ADDR_CTRL:          enable        = flit.data[0];
          ADDR_CLEAR_DEPTH:   clear_depth   = flit.data[23:0];
          ADDR_CLEAR_STENCIL: clear_stencil = flit.data[7:0];
          ADDR_CLEAR_TAG:     clear_tag     = flit.data[15:0];
          default: ;
        endcase
        config_sent = enable && flit.addr <= ADDR_CLEAR_TAG;
      end else begin
        result.data = read(flit.addr);
      end
      return result;
    endfunction

    function bit [31:0] read(bit [5:0] addr);
      case (addr)
        ADDR_CTRL:          return {31'd0, enable};
        ADDR_CLEAR_DEPTH:   return {8'd0, clear_depth};
        ADDR_CLEAR_STENCIL: return {24'd0, clear_stencil};
        ADDR_CLEAR_TAG:     return {16'd0, clear_tag};
        ADDR_ID:            return ID_VALUE;
        default:            return 32'd0;
      endcase
    endfunction
  endclass

  // CONFIGURATION HELD ON THE CLK SIDE
  // Every send is kept with the time its write flit entered. A RESOLVE may
  // take any send from the window before it, or the last one older than it.
  class config_history;
    realtime       sent_at [$];
    clear_values_t values  [$];

    static function bit listed(clear_values_t list [$], clear_values_t item);
      foreach (list[i])
        if (list[i] == item)
          return 1'b1;
      return 1'b0;
    endfunction

    function void add(realtime at, clear_values_t sent);
      sent_at.push_back(at);
      values.push_back(sent);
    endfunction

    function void candidates(realtime at, realtime window, ref clear_values_t result [$]);
      result.delete();
      for (int i = sent_at.size() - 1; i >= 0; i--) begin
        if (sent_at[i] > at)
          continue;
        if (!listed(result, values[i]))
          result.push_back(values[i]);
        if (at - sent_at[i] > window)
          break;
      end
    endfunction
  endclass

  // CLK SIDE STATUS HISTORY
  typedef struct packed {
    bit [31:0] prim_count;
    bit [31:0] tile_count;
    bit        running;
    bit        bbox_error;
    bit        bbox_pending;     // set at acceptance or later, either value
  } status_t;

  class status_history;
    realtime changed_at [$];
    status_t state      [$];

    function void record(realtime at, status_t now);
      if (state.size() > 0 && state[$] == now)
        return;
      changed_at.push_back(at);
      state.push_back(now);
      while (changed_at.size() > 4096) begin
        void'(changed_at.pop_front());
        void'(state.pop_front());
      end
    endfunction

    // Value of a copy register for any state held within [from, to].
    function bit seen(realtime from, realtime to, bit [5:0] addr, bit [31:0] data);
      for (int i = state.size() - 1; i >= 0; i--) begin
        if (changed_at[i] > to)
          continue;
        if (register_value(state[i], addr) == data)
          return 1'b1;
        if (addr == ADDR_STATUS && state[i].bbox_pending && register_value(state[i], addr) == (data & ~32'd2))
          return 1'b1;
        if (changed_at[i] <= from)
          break;
      end
      return 1'b0;
    endfunction

    static function bit [31:0] register_value(status_t status, bit [5:0] addr);
      case (addr)
        ADDR_STATUS:     return {30'd0, status.bbox_error, status.running};
        ADDR_PRIM_COUNT: return status.prim_count;
        ADDR_TILE_COUNT: return status.tile_count;
        default:         return 32'd0;
      endcase
    endfunction
  endclass

endpackage
