// Bit-exact reference model of Morlaix-PLC, used as the testbench scoreboard
package morlaix_model;

  import morlaix_pkg::*;

  localparam int G = GAIN_BITS;
  localparam longint GAIN_MAX = (64'd1 << G) - 1;
  localparam int FRACTION_BITS = G - 8;
  localparam int CONTROLLER_LENGTH = 1024;
  localparam int GAIN_ITEMS = 207;
  localparam int SET_B_SPLIT = 121;

  // memories
  localparam int MEM_TABLE_W = 0;
  localparam int MEM_TABLE_R = 1;
  localparam int MEM_TABLE_G = 2;
  localparam int MEM_TABLE_B = 3;
  localparam int MEM_ZONE = 4;
  localparam int MEM_BAND = 5;
  localparam int MEM_CODE = 6;
  localparam int MEM_CURVE = 7;
  localparam int MEM_GAIN = 8;
  localparam int MEMORIES = 9;

  // register addresses
  localparam int REG_ID = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_COMMIT = 'h02;
  localparam int REG_H_ACTIVE = 'h04;
  localparam int REG_V_ACTIVE = 'h06;
  localparam int REG_ZONE_W = 'h08;
  localparam int REG_ZONE_H = 'h09;
  localparam int REG_APL_SCALE = 'h0C;
  localparam int REG_APL_SHIFT = 'h0E;
  localparam int REG_ZONE_SCALE = 'h10;
  localparam int REG_IR_SCALE = 'h12;
  localparam int REG_BUDGET = 'h14;
  localparam int REG_GUARD_ENABLE = 'h20;
  localparam int REG_GUARD_STEP = 'h21;
  localparam int REG_GUARD_FLOOR = 'h22;
  localparam int REG_GUARD_MARGIN = 'h23;
  localparam int REG_FRAME_COUNT = 'h40;
  localparam int REG_FRAME_GAIN = 'h42;
  localparam int REG_FRAME_TOTAL = 'h44;
  localparam int REG_MIN_GAIN = 'h4A;
  localparam int REG_STATUS = 'h4C;

  localparam byte unsigned ID_VALUE = 8'h4D;

  localparam int DITHER_MATRIX [4][4] = '{
    '{ 0,  8,  2, 10},
    '{12,  4, 14,  6},
    '{ 3, 11,  1,  9},
    '{15,  7, 13,  5}
  };

  typedef struct packed {
    logic        run;
    logic        dither;
    logic [9:0]  h_active;
    logic [10:0] v_active;
    logic [7:0]  zone_w;
    logic [7:0]  zone_h;
    logic [15:0] apl_scale;
    logic [2:0]  apl_shift;
    logic [15:0] zone_scale;
    logic [15:0] ir_scale;
    logic [31:0] budget;
    logic        guard_enable;
    logic [3:0]  guard_step;
    logic [7:0]  guard_floor;
  } settings_t;

  typedef struct packed {
    logic [15:0] frame_count;
    logic [15:0] frame_gain;
    logic [39:0] frame_total;
    logic [15:0] min_gain;
    logic        overrun;
    logic        gain_set;
  } snapshot_t;

  function automatic settings_t reset_settings();
    settings_t s;
    s = '0;
    s.h_active = 10'd960;
    s.v_active = 11'd1080;
    s.zone_w = 8'd60;
    s.zone_h = 8'd120;
    s.apl_scale = 16'h0100;
    s.apl_shift = 3'd2;
    s.zone_scale = 16'h0100;
    s.ir_scale = 16'h0100;
    s.guard_step = 4'd4;
    s.guard_floor = 8'd16;
    return s;
  endfunction

  function automatic bit raster_legal(settings_t s);
    longint h = s.h_active;
    longint v = s.v_active;
    longint zw = s.zone_w;
    longint zh = s.zone_h;
    if (h < 1 || h > MAX_PAIRS) return 0;
    if (v < 1 || v > MAX_ROWS) return 0;
    if (zw < 4 || zh < 1) return 0;
    if (!(15 * zw < h && h <= 16 * zw)) return 0;
    if (!(8 * zh < v && v <= 9 * zh)) return 0;
    if (zw * zh > MAX_ZONE_PAIRS) return 0;
    return 1;
  endfunction

  // Bits of each staging byte that hold a field; the rest is not defined.
  function automatic byte unsigned register_mask(int address);
    case (address)
      REG_CONTROL: return 8'h03;
      REG_H_ACTIVE + 1: return 8'h03;
      REG_V_ACTIVE + 1: return 8'h07;
      REG_APL_SHIFT: return 8'h07;
      REG_GUARD_ENABLE: return 8'h01;
      REG_GUARD_STEP: return 8'h0F;
      REG_GUARD_MARGIN: return 8'h00;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic bit register_staging(int address);
    case (address)
      REG_CONTROL, REG_H_ACTIVE, REG_H_ACTIVE + 1, REG_V_ACTIVE, REG_V_ACTIVE + 1,
      REG_ZONE_W, REG_ZONE_H, REG_APL_SCALE, REG_APL_SCALE + 1, REG_APL_SHIFT,
      REG_ZONE_SCALE, REG_ZONE_SCALE + 1, REG_IR_SCALE, REG_IR_SCALE + 1,
      REG_BUDGET, REG_BUDGET + 1, REG_BUDGET + 2, REG_BUDGET + 3,
      REG_GUARD_ENABLE, REG_GUARD_STEP, REG_GUARD_FLOOR, REG_GUARD_MARGIN:
        return 1;
      default:
        return 0;
    endcase
  endfunction

  function automatic bit register_status(int address);
    return (address >= REG_FRAME_COUNT && address <= REG_FRAME_TOTAL + 4) ||
           (address >= REG_MIN_GAIN && address <= REG_STATUS);
  endfunction

  function automatic bit register_mapped(int address);
    return address == REG_ID || address == REG_COMMIT || register_staging(address) ||
           register_status(address);
  endfunction

  function automatic bit register_writable(int address);
    return address == REG_COMMIT || register_staging(address);
  endfunction

  // Memory and word of a table byte address; -1 where the address holds no table.
  function automatic void table_decode(int address, output int memory, output int word,
                                       output int lane);
    memory = -1;
    word = (address >> 2) & 'h1FF;
    lane = address & 3;
    if (address >= 'h4000 && address < 'h4800) memory = MEM_TABLE_W;
    else if (address >= 'h4800 && address < 'h5000) memory = MEM_TABLE_R;
    else if (address >= 'h5000 && address < 'h5800) memory = MEM_TABLE_G;
    else if (address >= 'h5800 && address < 'h6000) memory = MEM_TABLE_B;
    else if (address >= 'h6000 && address < 'h6800) memory = MEM_ZONE;
    else if (address >= 'h6800 && address < 'h7000) memory = MEM_BAND;
    else if (address >= 'h7000 && address < 'h7400) memory = MEM_CODE;
    else if (address >= 'h7400 && address < 'h7800) memory = MEM_CURVE;
    else if (address >= 'h7800 && address < 'h7C00) memory = MEM_GAIN;
    if (memory >= MEM_CODE) word = word & 'hFF;
  endfunction

  function automatic bit table_writable(int address);
    int memory;
    int word;
    int lane;
    table_decode(address, memory, word, lane);
    return memory >= 0 && memory != MEM_ZONE && memory != MEM_BAND;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint min_of(longint a, longint b);
    return a < b ? a : b;
  endfunction

  // Two's complement value of the low bits of a word.
  function automatic longint signed_field(longint value, int bits);
    longint field = value & ((64'sd1 << bits) - 1);
    if (field[bits - 1]) field = field - (64'sd1 << bits);
    return field;
  endfunction

  // The testbench calls pixel_clock once a pixel clock with the inputs that stage 1 samples,
  // and tells the model about every ring packet and reset. Expected outputs are formed when
  // a pair enters, from the plain form of every loop.
  //
  // A store made inside a loop or branch is dropped by Verilator 5.046 when a class
  // method is called after it in the same block (fixed in later releases). Method
  // calls are therefore kept ahead of the stores in each block, and sums are formed in
  // loops without calls.
  class morlaix_model;

    // memory image, one known bit and one unsure bit per byte
    bit [31:0] mem [MEMORIES][512];
    bit [3:0]  known [MEMORIES][512];
    bit [31:0] maybe [MEMORIES][512];
    bit [3:0]  unsure [MEMORIES][512];

    // ring domain
    byte unsigned staging [256];
    bit          staging_known [256];
    bit          commit_pending;
    bit          commit_refused;
    bit          commit_started;
    bit          hold_commit;
    settings_t   commit_value;
    bit          pixel_in_reset;
    snapshot_t   ring_snapshot;
    bit          ring_snapshot_valid;
    bit          ring_total_known;
    bit          ring_min_known;

    // pixel domain settings and frame state
    settings_t   active;
    longint      frame_gain;
    longint      controller_budget;
    bit          gain_set;
    bit          completed;
    bit          running;
    int          run_clock;
    bit          last_overrun;
    longint      last_total;
    bit          total_known;
    int          frame_count;
    bit          write_bank;
    bit          frame_open;
    int          completions;
    int          overruns;
    snapshot_t   snapshot;
    bit          snapshot_min_known;
    bit          snapshot_total_known;
    bit          check_unknown;
    string       unknown_note;

    // stage 1 counters
    bit          vs_last;
    bit          de_last;
    int          row;
    int          pair;
    int          lines;
    bit          frame_end_due;

    // guard
    longint      running_load;
    longint      guard_gain;
    longint      guard_slope;
    longint      guard_step;
    longint      guard_floor;
    bit          guard_enable;
    longint      min_gain;
    bit          guard_known;
    longint      guard_steps_down;
    longint      guard_steps_up;
    longint      guard_floor_holds;
    bit          guard_range_error;

    // sums of the frame
    longint      zone_sum [ZONES];
    bit          zone_touched [ZONES];
    longint      band_sum [BANDS];
    bit          zone_known;
    bit          frame_complete;

    // gains of the current row
    int          row_cached;
    longint      band_gain_row;
    longint      zone_gain_row [ZONE_COLUMNS];
    bit          row_known;

    function new();
      foreach (known[m, w]) begin
        known[m][w] = '0;
        unsure[m][w] = '0;
      end
      foreach (staging_known[a]) staging_known[a] = 0;
      commit_pending = 0;
      commit_refused = 0;
      commit_started = 0;
      hold_commit = 0;
      ring_snapshot = '0;
      ring_snapshot_valid = 0;
      ring_total_known = 0;
      ring_min_known = 0;
      check_unknown = 0;
      unknown_note = "";
      pixel_reset();
      pixel_in_reset = 0;
      snapshot = '0;
    endfunction

    function morlaix_model clone();
      morlaix_model copy = new this;
      return copy;
    endfunction

    // ------------------------------------------------------------------
    // memory image

    function void set_word(int memory, int word, longint value);
      mem[memory][word] = value[31:0];
      known[memory][word] = 4'hF;
      unsure[memory][word] = 4'h0;
    endfunction

    function void forget_word(int memory, int word);
      known[memory][word] = 4'h0;
      unsure[memory][word] = 4'h0;
    endfunction

    // A table byte written by the host with status "done".
    function void write_byte(int address, byte unsigned value);
      int memory;
      int word;
      int lane;
      table_decode(address, memory, word, lane);
      mem[memory][word][8 * lane +: 8] = value;
      known[memory][word][lane] = 1;
      unsure[memory][word][lane] = 0;
    endfunction

    // A table byte that may or may not have landed (packet status "retry").
    function void maybe_byte(int address, byte unsigned value);
      int memory;
      int word;
      int lane;
      table_decode(address, memory, word, lane);
      if (known[memory][word][lane] && mem[memory][word][8 * lane +: 8] == value) return;
      if (unsure[memory][word][lane] && maybe[memory][word][8 * lane +: 8] != value)
        known[memory][word][lane] = 0;
      maybe[memory][word][8 * lane +: 8] = value;
      unsure[memory][word][lane] = 1;
    endfunction

    // Expected value of a table byte: allowed is 1 for value alone, 2 for value or other
    // and 0 where nothing is known.
    function void expect_byte(int address, output byte unsigned value, output byte unsigned other,
                              output int allowed);
      int memory;
      int word;
      int lane;
      table_decode(address, memory, word, lane);
      value = mem[memory][word][8 * lane +: 8];
      other = maybe[memory][word][8 * lane +: 8];
      if (!known[memory][word][lane]) allowed = 0;
      else if (!unsure[memory][word][lane]) allowed = 1;
      else allowed = 2;
    endfunction

    // A byte read back by the host settles what an uncertain write left.
    function void settle_byte(int address, byte unsigned value);
      int memory;
      int word;
      int lane;
      table_decode(address, memory, word, lane);
      mem[memory][word][8 * lane +: 8] = value;
      known[memory][word][lane] = 1;
      unsure[memory][word][lane] = 0;
    endfunction

    function longint current(int table_index, int code, inout bit ok);
      int word = code >> 1;
      if (known[table_index][word] != 4'hF || unsure[table_index][word] != 4'h0) begin
        note_unknown($sformatf("current table %0d entry %0d", table_index, code));
        ok = 0;
      end
      return code[0] ? mem[table_index][word][31:16] : mem[table_index][word][15:0];
    endfunction

    function void note_unknown(string what);
      if (unknown_note == "") unknown_note = what;
    endfunction

    // Item of the gain set in use.
    function longint gain_item(int item, inout bit ok);
      int memory;
      int word;
      if (!gain_set) begin
        memory = MEM_GAIN;
        word = item;
      end else begin
        memory = MEM_BAND;
        word = item < SET_B_SPLIT ? 135 + item : 391 + item - SET_B_SPLIT;
      end
      if (known[memory][word] != 4'hF || unsure[memory][word] != 4'h0) begin
        note_unknown($sformatf("gain set %s item %0d", gain_set ? "B" : "A", item));
        ok = 0;
      end
      return mem[memory][word];
    endfunction

    function void write_gain_item(bit set, int item, longint value);
      if (!set) set_word(MEM_GAIN, item, value);
      else if (item < SET_B_SPLIT) set_word(MEM_BAND, 135 + item, value);
      else set_word(MEM_BAND, 391 + item - SET_B_SPLIT, value);
    endfunction

    function void forget_gain_set(bit set);
      for (int item = 0; item < GAIN_ITEMS; item++) begin
        if (!set) forget_word(MEM_GAIN, item);
        else if (item < SET_B_SPLIT) forget_word(MEM_BAND, 135 + item);
        else forget_word(MEM_BAND, 391 + item - SET_B_SPLIT);
      end
    endfunction

    function longint zone_gain(int zone, inout bit ok);
      longint word = gain_item(135 + zone / 2, ok);
      return (zone[0] ? word[31:16] : word[15:0]) & GAIN_MAX;
    endfunction

    // ------------------------------------------------------------------
    // ring domain

    function settings_t staged_settings();
      settings_t s;
      s.run = staging[REG_CONTROL][0];
      s.dither = staging[REG_CONTROL][1];
      s.h_active = {staging[REG_H_ACTIVE + 1][1:0], staging[REG_H_ACTIVE]};
      s.v_active = {staging[REG_V_ACTIVE + 1][2:0], staging[REG_V_ACTIVE]};
      s.zone_w = staging[REG_ZONE_W];
      s.zone_h = staging[REG_ZONE_H];
      s.apl_scale = {staging[REG_APL_SCALE + 1], staging[REG_APL_SCALE]};
      s.apl_shift = staging[REG_APL_SHIFT][2:0];
      s.zone_scale = {staging[REG_ZONE_SCALE + 1], staging[REG_ZONE_SCALE]};
      s.ir_scale = {staging[REG_IR_SCALE + 1], staging[REG_IR_SCALE]};
      s.budget = {staging[REG_BUDGET + 3], staging[REG_BUDGET + 2], staging[REG_BUDGET + 1],
                  staging[REG_BUDGET]};
      s.guard_enable = staging[REG_GUARD_ENABLE][0];
      s.guard_step = staging[REG_GUARD_STEP][3:0];
      s.guard_floor = staging[REG_GUARD_FLOOR];
      return s;
    endfunction

    // Status the node must give a register packet, before it is performed.
    function byte unsigned register_packet_status(bit write, int address, int count);
      bit bad = 0;
      bit commit = 0;
      bit stage = 0;
      for (int i = 0; i < count; i++) begin
        int a = address + i;
        if (a > 'hFF || !register_mapped(a) || (write && !register_writable(a))) bad = 1;
        if (write && a == REG_COMMIT) commit = 1;
        if (write && register_staging(a)) stage = 1;
      end
      if (bad) return STATUS_BAD_ADDRESS;
      if (commit && pixel_in_reset) return STATUS_NOT_READY;
      if ((stage || commit) && commit_pending) return STATUS_RETRY;
      if (commit && !raster_legal(staged_settings())) return STATUS_REFUSED;
      return STATUS_DONE;
    endfunction

    // Performs a register write packet that returned the given status.
    function void register_packet_write(int address, logic [7:0] data [$], logic [7:0] status);
      if (status == STATUS_RETRY || status == STATUS_NOT_READY) return;
      for (int i = 0; i < data.size(); i++) begin
        int a = address + i;
        if (a > 'hFF) continue;
        if (register_staging(a)) begin
          staging[a] = data[i];
          staging_known[a] = 1;
        end
      end
      for (int i = 0; i < data.size(); i++) begin
        if (address + i != REG_COMMIT) continue;
        if (status == STATUS_REFUSED) commit_refused = 1;
        else if (status == STATUS_DONE && !commit_started) commit_begin();
      end
      commit_started = 0;
    endfunction

    // A commit that will be done is taken as pending from the start of its packet, because
    // the node may raise the request before the status byte has left.
    function void commit_begin();
      commit_value = staged_settings();
      commit_refused = 0;
      commit_pending = 1;
      commit_started = 1;
    endfunction

    // Expected byte of a register read; ok is low where the value is not defined.
    function byte unsigned register_byte(int address, output bit ok);
      ok = 1;
      if (address == REG_ID) return ID_VALUE;
      if (address == REG_COMMIT) return {5'd0, pixel_in_reset, commit_refused, commit_pending};
      if (register_staging(address)) begin
        ok = staging_known[address] || address == REG_GUARD_MARGIN;
        return staging[address] & register_mask(address);
      end
      if (register_status(address)) return snapshot_byte(ring_snapshot, address, ok);
      ok = 0;
      return 0;
    endfunction

    function byte unsigned snapshot_byte(snapshot_t s, int address, inout bit ok);
      case (address)
        REG_FRAME_COUNT: return s.frame_count[7:0];
        REG_FRAME_COUNT + 1: return s.frame_count[15:8];
        REG_FRAME_GAIN: return s.frame_gain[7:0];
        REG_FRAME_GAIN + 1: return s.frame_gain[15:8];
        REG_FRAME_TOTAL, REG_FRAME_TOTAL + 1, REG_FRAME_TOTAL + 2, REG_FRAME_TOTAL + 3,
        REG_FRAME_TOTAL + 4: begin
          if (ring_snapshot_valid && !ring_total_known) ok = 0;
          return s.frame_total[8 * (address - REG_FRAME_TOTAL) +: 8];
        end
        REG_MIN_GAIN, REG_MIN_GAIN + 1: begin
          if (ring_snapshot_valid && !ring_min_known) ok = 0;
          return s.min_gain[8 * (address - REG_MIN_GAIN) +: 8];
        end
        REG_STATUS: return {6'd0, s.gain_set, s.overrun};
        default: return 0;
      endcase
    endfunction

    // The ring domain has copied the latest snapshot.
    function void snapshot_crossed();
      ring_snapshot = snapshot;
      ring_snapshot_valid = 1;
      ring_total_known = snapshot_total_known;
      ring_min_known = snapshot_min_known;
    endfunction

    function void ring_reset();
      commit_pending = 0;
      ring_snapshot = '0;
      ring_snapshot_valid = 0;
      ring_total_known = 1;
      ring_min_known = 1;
    endfunction

    // ------------------------------------------------------------------
    // pixel domain

    function void pixel_reset();
      // a controller run cut by the reset leaves the set it was writing half done
      if (running) forget_gain_set(!gain_set);
      active = reset_settings();
      frame_gain = GAIN_MAX;
      controller_budget = 0;
      gain_set = 0;
      completed = 0;
      running = 0;
      run_clock = 0;
      last_overrun = 0;
      last_total = 0;
      total_known = 0;
      frame_count = 0;
      write_bank = 0;
      frame_open = 0;
      completions = 0;
      overruns = 0;
      vs_last = 0;
      de_last = 0;
      row = 0;
      pair = 0;
      lines = 0;
      frame_end_due = 0;
      running_load = 0;
      guard_gain = GAIN_MAX;
      guard_slope = 0;
      guard_step = 16;
      guard_floor = 0;
      guard_enable = 0;
      min_gain = GAIN_MAX;
      guard_known = 0;
      guard_steps_down = 0;
      guard_steps_up = 0;
      guard_floor_holds = 0;
      guard_range_error = 0;
      zone_known = 0;
      frame_complete = 0;
      foreach (zone_sum[z]) zone_sum[z] = 0;
      foreach (zone_touched[z]) zone_touched[z] = 0;
      foreach (band_sum[b]) band_sum[b] = 0;
      row_cached = -1;
      row_known = 0;
      commit_pending = 0;
      pixel_in_reset = 1;
    endfunction

    function void pixel_release();
      pixel_in_reset = 0;
    endfunction

    function bit window_open();
      return !active.run || completed;
    endfunction

    function void frame_start();
      bit apply = commit_pending && !hold_commit;
      longint slope_before;
      hold_commit = 0;

      // controller cut short
      if (running) begin
        forget_gain_set(!gain_set);
        running = 0;
        last_overrun = 1;
        total_known = 0;
        overruns++;
      end

      // the just ended frame
      snapshot.min_gain = min_gain;
      snapshot_min_known = guard_known && frame_open;

      if (apply) begin
        active = commit_value;
        commit_pending = 0;
      end
      slope_before = controller_budget;
      if (!active.run) controller_budget = active.budget;

      frame_count = (frame_count + 1) & 'hFFFF;
      write_bank = !write_bank;
      completed = 0;
      frame_open = 1;
      frame_complete = 0;

      // guard
      guard_step = 64'd1 << min_of(active.guard_step, G - 1);
      guard_floor = frame_gain - longint'(active.guard_floor) * guard_step;
      if (guard_floor < 0) guard_floor = 0;
      guard_enable = active.guard_enable;
      guard_slope = controller_budget;
      running_load = 0;
      guard_gain = frame_gain;
      min_gain = frame_gain;
      // A slope changed at this very frame start with RUN low may or may not reach the
      // guard in this frame; the frame's guard results are left unchecked.
      guard_known = controller_budget == slope_before;

      foreach (zone_sum[z]) zone_sum[z] = 0;
      foreach (zone_touched[z]) zone_touched[z] = 0;
      foreach (band_sum[b]) band_sum[b] = 0;
      zone_known = 1;
      row_cached = -1;
      lines = 0;

      snapshot.frame_count = frame_count;
      snapshot.frame_gain = frame_gain;
      snapshot.frame_total = last_total;
      snapshot.overrun = last_overrun;
      snapshot.gain_set = gain_set;
      snapshot_total_known = total_known;
    endfunction

    function void load_row_gains(int y);
      bit ok = 1;
      longint word;
      longint band_gain;
      longint slope;
      int r;
      int offset;
      int r2;
      longint recip;
      longint weight;
      int b = y >> 3;

      word = gain_item(b, ok);
      band_gain = word & GAIN_MAX;
      slope = signed_field(word >> 16, 16);
      band_gain_row = clamp(band_gain + ((slope * (y & 7)) >>> 3), 0, GAIN_MAX);

      r = y / active.zone_h;
      offset = y - r * active.zone_h;
      r2 = r + 1 > 8 ? 8 : r + 1;
      recip = min_of(65535, 65536 / active.zone_h);
      weight = (offset * recip) >> 8;
      for (int c = 0; c < ZONE_COLUMNS; c++) begin
        longint upper = zone_gain(16 * r + c, ok);
        longint lower = zone_gain(16 * r2 + c, ok);
        zone_gain_row[c] = upper + (((lower - upper) * weight) >>> 8);
      end
      row_cached = y;
      row_known = ok;
    endfunction

    function longint band_zone_gain(int p, int pixel);
      int c = p / active.zone_w;
      int x = p - c * active.zone_w;
      int c2 = c + 1 > 15 ? 15 : c + 1;
      longint recip = 65536 / (2 * longint'(active.zone_w));
      longint weight = ((2 * x + pixel) * recip) >> 8;
      longint zone = zone_gain_row[c] + (((zone_gain_row[c2] - zone_gain_row[c]) * weight) >>> 8);
      return (band_gain_row * zone) >> G;
    endfunction

    function longint pixel_current(logic [39:0] pixel, inout bit ok);
      return current(MEM_TABLE_W, pixel[9:0], ok) + current(MEM_TABLE_R, pixel[19:10], ok) +
             current(MEM_TABLE_G, pixel[29:20], ok) + current(MEM_TABLE_B, pixel[39:30], ok);
    endfunction

    function logic [39:0] scale_pixel(logic [39:0] pixel, longint total_gain, int column, int y,
                                      inout bit ok);
      logic [39:0] result;
      longint index = total_gain >> FRACTION_BITS;
      longint fraction = total_gain & ((64'd1 << FRACTION_BITS) - 1);
      longint point;
      longint slope;
      longint coefficient;
      longint dither_value;
      int f = frame_count & 3;
      if (known[MEM_CODE][index] != 4'hF || unsure[MEM_CODE][index] != 4'h0) begin
        note_unknown($sformatf("code curve point %0d", index));
        ok = 0;
      end
      point = mem[MEM_CODE][index][15:0];
      slope = signed_field(mem[MEM_CODE][index][31:16], 16);
      coefficient = (point << FRACTION_BITS) + slope * fraction;
      dither_value = active.dither ? DITHER_MATRIX[(y + f) & 3][(column + f) & 3] : 8;
      for (int k = 0; k < 4; k++) begin
        longint code = pixel[10 * k +: 10];
        longint acc = code * coefficient + (dither_value << (11 + FRACTION_BITS));
        result[10 * k +: 10] = clamp(acc >>> (15 + FRACTION_BITS), 0, 1023);
      end
      return result;
    endfunction

    // One pixel clock as stage 1 sees it; returns the expected output pair.
    // ok is low when the output depends on a table entry that is not known.
    function logic [79:0] pixel_clock(bit de, bit vs, logic [79:0] data, output bit ok);
      logic [79:0] result = '0;
      ok = 1;

      // A last row shorter than H_ACTIVE ends the frame at its last pair, which is known
      // only once vin_de has fallen. Ending it here, ahead of the controller's count,
      // keeps the count the same as at pair H_ACTIVE - 1.
      if (frame_end_due && !de) frame_end();
      frame_end_due = 0;

      if (vs && !vs_last) frame_start();
      vs_last = vs;

      if (running) run_clock++;
      if (running && run_clock >= CONTROLLER_LENGTH) complete_controller();

      if (de) begin
        bit in_raster;
        if (!de_last) begin
          row = lines;
          lines++;
          pair = 0;
        end else begin
          pair++;
        end
        in_raster = pair < active.h_active && row < active.v_active;
        if (in_raster) result = process_pair(data, ok);
        frame_end_due = in_raster && row == active.v_active - 1 && pair < active.h_active - 1;
      end
      de_last = de;
      return result;
    endfunction

    function logic [79:0] process_pair(logic [79:0] data, inout bit ok);
      logic [79:0] result;
      bit loads_ok = 1;
      bit gains_ok;
      longint current_a;
      longint current_b;
      longint gain_a;
      longint gain_b;
      longint load;
      longint product;
      longint gain;
      longint next_load;
      int zone;
      int b = row >> 3;

      if (row_cached != row) load_row_gains(row);
      gains_ok = row_known && guard_known;

      current_a = pixel_current(data[39:0], loads_ok);
      current_b = pixel_current(data[79:40], loads_ok);
      gain_a = band_zone_gain(pair, 0);
      gain_b = band_zone_gain(pair, 1);
      load = ((current_a * gain_a) >> G) + ((current_b * gain_b) >> G);

      // zone sums
      zone = 16 * (row / active.zone_h) + pair / active.zone_w;
      zone_sum[zone] = (zone_sum[zone] + current_a + current_b) & 64'hFFFF_FFFF;
      zone_touched[zone] = 1;
      if (!loads_ok) zone_known = 0;

      // guard, written plainly
      gain = guard_gain;
      product = load * gain;
      next_load = running_load + product - guard_slope;
      if (next_load >= (64'sd1 <<< 51) || next_load < -(64'sd1 <<< 51)) guard_range_error = 1;
      next_load = signed_field(next_load, RUNNING_LOAD_BITS);
      running_load = next_load;
      if (guard_enable) begin
        if (next_load > 0) begin
          if (guard_gain - guard_step >= guard_floor) begin
            guard_gain = guard_gain - guard_step;
            guard_steps_down++;
          end else begin
            guard_floor_holds++;
          end
        end else begin
          if (guard_gain + guard_step <= frame_gain) begin
            guard_gain = guard_gain + guard_step;
            guard_steps_up++;
          end
        end
      end
      if (gain < min_gain) min_gain = gain;
      if (!loads_ok || !gains_ok) guard_known = 0;
      band_sum[b] = (band_sum[b] + (product >> G)) & 64'hFFFF_FFFF;

      // frame end
      if (pair == active.h_active - 1 && row == active.v_active - 1) frame_end();

      if (!active.run) return '0;
      ok = gains_ok;
      result[39:0] = scale_pixel(data[39:0], (gain_a * gain) >> G, 2 * pair, row, ok);
      result[79:40] = scale_pixel(data[79:40], (gain_b * gain) >> G, 2 * pair + 1, row, ok);
      return result;
    endfunction

    function void frame_end();
      int bank = write_bank;
      frame_complete = frame_open;
      // A zone without pairs in the frame counts as zero, and its word is not defined.
      for (int z = 0; z < ZONES; z++) begin
        if (zone_known && frame_complete && zone_touched[z])
          set_word(MEM_ZONE, 256 * bank + z, zone_sum[z]);
        else forget_word(MEM_ZONE, 256 * bank + z);
      end
      for (int b = 0; b < BANDS; b++) begin
        if (b >= (active.v_active + 7) >> 3) continue;
        if (guard_known && frame_complete) set_word(MEM_BAND, 256 * bank + b, band_sum[b]);
        else forget_word(MEM_BAND, 256 * bank + b);
      end
      if (active.run) begin
        running = 1;
        run_clock = 0;
        if (!(zone_known && guard_known && frame_complete)) begin
          note_unknown("controller input");
          check_unknown = 1;
        end
      end
    endfunction

    function void complete_controller();
      longint total;
      longint zone_index [ZONES];
      longint zone_result [ZONES];
      longint index;
      longint target;
      longint band_total;
      longint upstream;
      longint drop;
      longint band_index [BANDS];
      longint band_result [BANDS];
      int bands_used;
      bit next_set;
      bit ok;

      ok = curves_known();
      bands_used = (active.v_active + 7) >> 3;
      next_set = !gain_set;
      running = 0;

      total = 0;
      for (int z = 0; z < ZONES; z++) begin
        total = total + zone_sum[z];
        zone_index[z] = min_of(127, ((zone_sum[z] >> 16) * active.zone_scale) >> 16);
        zone_result[z] = mem[MEM_CURVE][zone_index[z]] & GAIN_MAX;
      end
      total = total & ((64'd1 << 40) - 1);

      index = min_of(127, ((total >> 24) * active.apl_scale) >> 16);
      target = mem[MEM_CURVE][index] & GAIN_MAX;
      frame_gain = frame_gain + ((target - frame_gain) >>> active.apl_shift);

      band_total = 0;
      for (int b = 0; b < BANDS; b++)
        if (b < bands_used) band_total = band_total + band_sum[b];
      upstream = 0;
      drop = 0;
      for (int b = 0; b < BANDS; b++) begin
        drop = (drop + band_total - upstream) & ((64'd1 << 48) - 1);
        band_index[b] = min_of(127, ((drop >> 32) * active.ir_scale) >> 16);
        band_result[b] = mem[MEM_CURVE][128 + band_index[b]] & GAIN_MAX;
        if (b < bands_used) upstream = upstream + band_sum[b];
      end

      for (int b = 0; b < BANDS; b++) begin
        longint slope;
        slope = b < BANDS - 1 ? band_result[b + 1] - band_result[b] : 0;
        write_gain_item(next_set, b, ((slope & 'hFFFF) << 16) | band_result[b]);
      end
      for (int k = 0; k < ZONES / 2; k++)
        write_gain_item(next_set, 135 + k, (zone_result[2 * k + 1] << 16) | zone_result[2 * k]);

      if (!ok) begin
        note_unknown("controller curve");
        check_unknown = 1;
      end
      gain_set = next_set;
      controller_budget = active.budget;
      completed = 1;
      last_overrun = 0;
      last_total = total;
      total_known = ok && zone_known;
      completions++;
    endfunction

    function bit curves_known();
      for (int w = 0; w < 256; w++)
        if (known[MEM_CURVE][w] != 4'hF || unsure[MEM_CURVE][w] != 4'h0) return 0;
      return 1;
    endfunction

  endclass

endpackage
