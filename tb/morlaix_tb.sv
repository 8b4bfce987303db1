// Self-checking top-level testbench of Morlaix-PLC
`timescale 1ns/1ps
module morlaix_tb;

  import morlaix_pkg::*;
  import morlaix_model::*;

  localparam int LATENCY = 11;
  localparam int HISTORY = 64;
  localparam int MAX_PRINTED = 40;
  localparam realtime RING_PERIOD = 50.0;
  localparam realtime RESET_MIN = 200.0;

  // expected status sets, one bit per status code
  localparam int ACCEPT_LOST = 1 << 0;
  localparam int ACCEPT_DONE = 1 << 1;
  localparam int ACCEPT_RETRY = 1 << 2;
  localparam int ACCEPT_NOT_READY = 1 << 3;
  localparam int ACCEPT_BAD = 1 << 4;
  localparam int ACCEPT_REFUSED = 1 << 5;

  // video patterns
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_WHITE = 1;
  localparam int PATTERN_HALF = 2;
  localparam int PATTERN_PATCHES = 3;

  // ports
  logic        pix_clk;
  logic        pix_rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        vin_de;
  logic        vin_hs;
  logic        vin_vs;
  logic [79:0] vin_data;
  logic        vout_de;
  logic        vout_hs;
  logic        vout_vs;
  logic [79:0] vout_data;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        test_mode;
  logic        scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  morlaix dut (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .vin_de         (vin_de),
    .vin_hs         (vin_hs),
    .vin_vs         (vin_vs),
    .vin_data       (vin_data),
    .vout_de        (vout_de),
    .vout_hs        (vout_hs),
    .vout_vs        (vout_vs),
    .vout_data      (vout_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ring_host host (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // run options
  string       test_name;
  int          seed;
  realtime     pix_period;
  realtime     ring_phase;
  longint unsigned rng_state;
  int          errors;
  bit          finished;

  // ------------------------------------------------------------------
  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period)) pix_period = 12.019;
    pix_clk = 0;
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    int s;
    if (!$value$plusargs("seed=%d", s)) s = 1;
    // odd offset, different for every seed
    ring_phase = 3.1 + real'((s * 7919) % 4000) / 100.0;
    ring_clk = 0;
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------------
  // random numbers and errors

  function automatic longint unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    longint unsigned span = longint'(high) - longint'(low) + 1;
    return low + int'(next_random() % span);
  endfunction

  function automatic int unsigned mix(int unsigned a, int unsigned b);
    longint unsigned x = {a, b} ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    x ^= x >> 33;
    x *= 64'hFF51_AFD7_ED55_8CCD;
    x ^= x >> 33;
    x *= 64'hC4CE_B9FE_1A85_EC53;
    x ^= x >> 33;
    return x[31:0];
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= MAX_PRINTED) $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors == MAX_PRINTED) $display("ERROR further errors are counted only");
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.1f ns: %s", $realtime, message);
  endfunction

  // ------------------------------------------------------------------
  // model and expected outputs

  morlaix_model model;
  morlaix_model alternative;
  bit          alternative_done;
  bit          alternative_main_ok;
  bit          alternative_other_ok;

  longint      expect_cycle [$];
  logic [79:0] expect_data [$];
  logic [79:0] expect_other [$];
  bit          expect_alternative [$];
  int          expect_row [$];

  longint      pix_cycle;
  logic [2:0]  control_history [HISTORY];
  bit          pix_reset_since_edge;
  int          pix_live;
  bit          pix_reset_seen;
  int          first_latency;
  int          pairs_in;
  int          pairs_out;
  longint      measure_pairs_in;
  longint      measure_pairs_out;
  bit          measure;
  bit          last_window;
  realtime     window_change_time;
  int          window_changes;
  realtime     pixel_reset_change_time;
  int          pixel_reset_changes;
  realtime     last_frame_start_time;
  int          frame_starts;
  realtime     snapshot_due;
  realtime     commit_window_end;
  int          unknown_reports;
  int          band_read_retries;

  always @(negedge pix_rst_n) pix_reset_since_edge = 1;

  function automatic void flush_expected();
    expect_cycle = {};
    expect_data = {};
    expect_other = {};
    expect_alternative = {};
    expect_row = {};
  endfunction

  // pixel side: model, expected pairs and output checks
  always @(posedge pix_clk) begin
    bit in_reset;
    bit vs_rise;
    logic [79:0] expected;
    logic [79:0] other;
    bit ok;
    bit other_ok;
    bit reset_acted;
    logic [2:0] delayed;

    pix_cycle++;
    in_reset = !pix_rst_n || pix_reset_since_edge;
    pix_reset_since_edge = 0;
    // outputs are judged from the edge after the first one under reset
    reset_acted = pix_reset_seen;
    if (in_reset) begin
      pix_live = 0;
      pix_reset_seen = 1;
      flush_expected();
      alternative = null;
    end else if (pix_live < 1000) begin
      pix_live++;
    end

    control_history[pix_cycle % HISTORY] = {vin_vs, vin_hs, vin_de};
    delayed = control_history[(pix_cycle - LATENCY) % HISTORY];

    // model
    if (!in_reset && pix_live >= 3 && model != null) begin
      vs_rise = vin_vs && !model.vs_last;
      if (vs_rise) begin
        if (model.commit_pending && $realtime < commit_window_end && alternative == null) begin
          alternative = model.clone();
          alternative.hold_commit = 1;
          alternative_done = 0;
          alternative_main_ok = 1;
          alternative_other_ok = 1;
          note("commit close to frame start: both outcomes followed");
        end
        last_frame_start_time = $realtime;
        frame_starts++;
        snapshot_due = $realtime + 1000.0;
      end
      expected = model.pixel_clock(vin_de, vin_vs, vin_data, ok);
      other = expected;
      other_ok = ok;
      if (alternative != null) other = alternative.pixel_clock(vin_de, vin_vs, vin_data, other_ok);
      if (vin_de) begin
        if (model.active.run && (!ok || !other_ok)) begin
          unknown_reports++;
          if (unknown_reports <= 5)
            error($sformatf("testbench: expected pair depends on %s, which was never loaded",
                            model.unknown_note));
        end
        expect_cycle.push_back(pix_cycle);
        expect_data.push_back(expected);
        expect_other.push_back(other);
        expect_alternative.push_back(alternative != null);
        expect_row.push_back(model.row);
        pairs_in++;
        if (measure) measure_pairs_in++;
      end
      if (model.check_unknown) begin
        model.check_unknown = 0;
        error($sformatf("testbench: the frame controller used %s, which is not known",
                        model.unknown_note));
      end
      if (model.guard_range_error) begin
        model.guard_range_error = 0;
        error("testbench: the running load left 52 bits, which the documents do not cover");
      end
      if (alternative != null && model.frame_complete) alternative_done = 1;
      if (model.window_open() != last_window) begin
        last_window = model.window_open();
        window_change_time = $realtime;
        window_changes++;
      end
    end
    if (snapshot_due != 0 && $realtime >= snapshot_due && model != null) begin
      model.snapshot_crossed();
      snapshot_due = 0;
    end

    // unknown control outputs once reset has acted
    if (reset_acted && $isunknown({vout_de, vout_hs, vout_vs}))
      error($sformatf("vout_de/hs/vs unknown: %b%b%b", vout_de, vout_hs, vout_vs));

    // control outputs
    if (in_reset) begin
      if (reset_acted && ({vout_vs, vout_hs, vout_de} !== 3'b000 || vout_data !== '0))
        error("outputs not cleared while pix_rst_n is low");
    end else if (pix_live <= LATENCY + 4) begin
      if ((vout_de !== 1'b0 && vout_de !== delayed[0]) || (vout_hs !== 1'b0 && vout_hs !== delayed[1]) ||
          (vout_vs !== 1'b0 && vout_vs !== delayed[2]))
        error("sync outputs after pixel reset are neither low nor the delayed inputs");
    end else if ({vout_vs, vout_hs, vout_de} !== delayed) begin
      error($sformatf("vout vs/hs/de %b%b%b, expected the inputs of %0d clocks before: %b",
                      vout_vs, vout_hs, vout_de, LATENCY, delayed));
    end

    // pairs
    if (!in_reset && vout_de === 1'b1) begin
      if (expect_cycle.size() == 0) begin
        if (pix_live > LATENCY + 4) error("output pair with no input pair");
      end else begin
        longint c;
        logic [79:0] data;
        logic [79:0] data_other;
        bit two;
        int row;
        int latency;
        c = expect_cycle.pop_front();
        data = expect_data.pop_front();
        data_other = expect_other.pop_front();
        two = expect_alternative.pop_front();
        row = expect_row.pop_front();
        latency = int'(pix_cycle - c);
        if (first_latency < 0) begin
          first_latency = latency;
          if (latency != LATENCY)
            error($sformatf("latency %0d clocks, the interface gives %0d", latency, LATENCY));
        end else if (latency != first_latency) begin
          error($sformatf("latency %0d clocks, the first pair had %0d", latency, first_latency));
        end
        pairs_out++;
        if (measure) measure_pairs_out++;
        if (!two) begin
          if (vout_data !== data)
            error($sformatf("pair in at cycle %0d row %0d: vout_data %020h, expected %020h",
                            c, row, vout_data, data));
        end else begin
          if (vout_data !== data) alternative_main_ok = 0;
          if (vout_data !== data_other) alternative_other_ok = 0;
          if (vout_data !== data && vout_data !== data_other)
            error($sformatf("pair in at cycle %0d: vout_data %020h, expected %020h or %020h",
                            c, vout_data, data, data_other));
        end
      end
    end else if (!in_reset && vout_data !== '0 && reset_acted) begin
      error($sformatf("vout_data %020h while vout_de is low", vout_data));
    end
    while (expect_cycle.size() > 0 && expect_cycle[0] < pix_cycle - LATENCY - 1) begin
      error($sformatf("pair in at cycle %0d never left", expect_cycle[0]));
      void'(expect_cycle.pop_front());
      void'(expect_data.pop_front());
      void'(expect_other.pop_front());
      void'(expect_alternative.pop_front());
      void'(expect_row.pop_front());
    end

    // settle a commit that met a frame start, once its frame has left
    if (alternative != null && alternative_done) begin
      bit pending;
      pending = 0;
      foreach (expect_alternative[i]) if (expect_alternative[i]) pending = 1;
      if (!pending) settle_alternative();
    end
  end

  function automatic void settle_alternative();
    if (alternative_main_ok) begin
      note("the commit took effect at that frame start");
    end else if (alternative_other_ok) begin
      note("the commit took effect at the next frame start");
      model = alternative;
    end else begin
      error("a frame mixed the settings before and after a commit");
    end
    alternative = null;
  endfunction

  // ring output never unknown once reset has acted
  bit ring_reset_seen;
  always @(posedge ring_clk) begin
    if (ring_reset_seen && $isunknown(ring_out_valid)) error("ring_out_valid unknown");
    if (!ring_rst_n) ring_reset_seen = 1;
  end

  // ------------------------------------------------------------------
  // video source

  int          video_pairs;
  int          video_next_pairs;
  int          video_short_pairs;
  int          video_short_phase;
  int          video_cut_row;
  int          video_cut_pairs;
  int          frame_short_pairs;
  int          frame_short_phase;
  int          frame_cut_row;
  int          frame_cut_pairs;
  int          video_rows;
  int          frame_rows;
  int          video_hblank;
  int          video_front;
  int          video_back;
  int          video_pattern;
  int          video_code_min;
  int          video_code_max;
  bit          video_stop;
  bit          video_running;
  bit          video_in_line;
  realtime     next_frame_start_time;
  realtime     next_frame_end_time;
  int          frames_begun;
  int          frames_ended;
  int          lines_ended;

  task automatic video_clock(bit de, bit hs, bit vs, logic [79:0] data);
    @(negedge pix_clk);
    vin_de = de;
    vin_hs = hs;
    vin_vs = vs;
    vin_data = data;
  endtask

  function automatic logic [9:0] video_code(int pair, int row, int pixel, int color);
    int limit = video_code_max + 1;
    case (video_pattern)
      PATTERN_WHITE: return video_code_max;
      PATTERN_HALF: return row < video_rows / 2 ? 10'd0 : 10'(video_code_max);
      PATTERN_PATCHES: begin
        int level = ((pair / 3) * 97 + (row / 2) * 61 + color * 13) % limit;
        return 10'((level + random_range(0, 63)) % limit);
      end
      default: return 10'(random_range(video_code_min, video_code_max));
    endcase
  endfunction

  function automatic logic [79:0] video_pair(int pair, int row);
    logic [79:0] data;
    for (int pixel = 0; pixel < 2; pixel++)
      for (int color = 0; color < 4; color++)
        data[40 * pixel + 10 * color +: 10] = video_code(pair, row, pixel, color);
    return data;
  endfunction

  function automatic logic [79:0] blank_data();
    return {next_random(), next_random()};
  endfunction

  // Pairs in a row of the frame. Every fourth row may be short, and one more row may be cut
  // (the last one unless another is named).
  function automatic int row_pairs(int row);
    int cut = frame_cut_row < 0 ? frame_rows - 1 : frame_cut_row;
    if (row == cut && frame_cut_pairs > 0) return frame_cut_pairs;
    if (row % 4 == frame_short_phase && frame_short_pairs > 0) return frame_short_pairs;
    return video_pairs;
  endfunction

  // One frame: vs rise, front porch, lines, then blanking up to the next vs rise. The frame
  // takes its rows and its blanking at its start, so a frame may be cut short by the next.
  task automatic video_frame();
    int back = video_back;
    int clocks = video_front - video_hblank;
    frame_rows = video_rows;
    video_pairs = video_next_pairs;
    frame_short_pairs = video_short_pairs;
    frame_short_phase = video_short_phase;
    frame_cut_row = video_cut_row;
    frame_cut_pairs = video_cut_pairs;
    video_running = 1;
    for (int row = 0; row < frame_rows; row++) clocks += row_pairs(row) + video_hblank;
    next_frame_start_time = $realtime + pix_period;
    next_frame_end_time = $realtime + real'(clocks) * pix_period;
    video_clock(0, 0, 1, blank_data());
    frames_begun++;
    for (int i = 1; i < video_front; i++) video_clock(0, 0, i < 6, blank_data());
    for (int row = 0; row < frame_rows; row++) begin
      int pairs = row_pairs(row);
      video_in_line = 1;
      for (int p = 0; p < pairs; p++) video_clock(1, 0, 0, video_pair(p, row));
      video_in_line = 0;
      lines_ended++;
      if (row == frame_rows - 1) begin
        next_frame_start_time = $realtime + back * pix_period;
        frames_ended++;
        for (int i = 1; i < back; i++) video_clock(0, i >= 4 && i < 12, 0, blank_data());
      end else begin
        for (int i = 0; i < video_hblank; i++) video_clock(0, i >= 4 && i < 12, 0, blank_data());
      end
    end
  endtask

  task automatic video_loop();
    forever begin
      if (video_stop) begin
        video_running = 0;
        video_clock(0, 0, 0, '0);
      end else begin
        video_frame();
      end
    end
  endtask

  // ------------------------------------------------------------------
  // ring accesses

  typedef logic [7:0] byte_queue [$];

  localparam int OP_REG_WRITE = 0;
  localparam int OP_REG_READ = 1;
  localparam int OP_TABLE_WRITE = 2;
  localparam int OP_TABLE_READ = 3;
  localparam int OP_RAW = 4;

  // One process performs every ring access, so the checks exist once; callers hand it
  // a request through these variables.
  bit          op_busy;
  bit          op_request;
  int          op_kind;
  int          op_node;
  bit          op_write;
  int          op_address;
  byte_queue   op_data;
  int          op_count;
  int          op_accept;
  bit          op_now;
  logic [7:0]  op_status;
  byte_queue   op_values;

  function automatic bit accepts(int set, logic [7:0] status);
    return status >= 1 && status <= 5 && set[status];
  endfunction

  function automatic string status_name(logic [7:0] status);
    case (status)
      STATUS_DONE: return "done";
      STATUS_RETRY: return "retry";
      STATUS_NOT_READY: return "not ready";
      STATUS_BAD_ADDRESS: return "bad address";
      STATUS_REFUSED: return "refused";
      default: return $sformatf("0x%02h", status);
    endcase
  endfunction

  function automatic string accept_names(int set);
    string s = "";
    for (int code = 1; code <= 5; code++)
      if (set[code]) s = {s, s == "" ? "" : " or ", status_name(code)};
    return s;
  endfunction

  // Status a table access may get, from what happened to the window and the pixel
  // reset while it was on the ring.
  function automatic int table_accept(realtime start, int window_mark, int reset_mark);
    int set = 0;
    realtime margin = 3 * RING_PERIOD;
    bit window_moved = window_changes != window_mark || window_change_time > start - margin;
    bit reset_moved = pixel_reset_changes != reset_mark || pixel_reset_change_time > start - margin;
    if (model.pixel_in_reset || reset_moved) set |= ACCEPT_NOT_READY;
    if (!model.pixel_in_reset || reset_moved) begin
      if (model.window_open() || window_moved) set |= ACCEPT_DONE;
      if (!model.window_open() || window_moved) set |= ACCEPT_RETRY;
    end
    return set;
  endfunction

  function automatic bit table_span_bad(int address, int count, bit write);
    int memory;
    int word;
    int lane;
    for (int i = 0; i < count; i++) begin
      table_decode(address + i, memory, word, lane);
      if (memory < 0 || (write && !table_writable(address + i))) return 1;
    end
    return !write && (address & ~3) != ((address + count - 1) & ~3);
  endfunction

  // the ring access server
  initial begin
    op_busy = 0;
    op_request = 0;
    forever begin
      byte_queue packet;
      byte_queue back;
      bit complete;
      logic [7:0] status;
      logic [7:0] due;
      int accept;
      bit bad;
      realtime start;
      int window_mark;
      int reset_mark;
      string what;

      wait (op_request);
      accept = op_accept;
      start = $realtime;
      window_mark = window_changes;
      reset_mark = pixel_reset_changes;
      what = $sformatf("%s at %04h (%0d bytes)",
                       op_kind == OP_REG_WRITE ? "register write" : op_kind == OP_REG_READ ?
                       "register read" : op_kind == OP_TABLE_WRITE ? "table write" : op_kind ==
                       OP_TABLE_READ ? "table read" : "packet", op_address, op_count);

      // expected status of register accesses, before they are performed
      if (op_kind == OP_REG_WRITE) begin
        due = model.register_packet_status(1, op_address, op_count);
        if (accept == 0) accept = 1 << due;
        if (op_address <= REG_COMMIT && op_address + op_count > REG_COMMIT && due == STATUS_DONE) begin
          commit_window_end = $realtime + (op_count + 14) * RING_PERIOD + 800.0;
          model.commit_begin();
        end
      end
      if (op_kind == OP_REG_READ && accept == 0) begin
        bad = 0;
        for (int i = 0; i < op_count; i++)
          if (op_address + i > 'hFF || !register_mapped(op_address + i)) bad = 1;
        accept = bad ? ACCEPT_BAD : ACCEPT_DONE;
      end

      // send
      packet = {};
      packet.push_back({4'(op_node), op_write, 3'b000});
      packet.push_back(8'(op_address >> 8));
      packet.push_back(8'(op_address));
      for (int i = 0; i < op_count; i++) packet.push_back(op_write ? op_data[i] : 8'h00);
      packet.push_back(8'h00);
      if (op_now) host.transfer_now(packet, back, complete);
      else host.transfer(packet, back, complete);
      status = complete ? back[back.size() - 1] : 8'h00;
      op_values = {};
      if (op_kind == OP_RAW) op_values = back;
      else if (!op_write && complete)
        for (int i = 0; i < op_count; i++) op_values.push_back(back[3 + i]);

      if ((op_kind == OP_TABLE_WRITE || op_kind == OP_TABLE_READ) && accept == 0)
        accept = table_span_bad(op_address, op_count, op_write) ? ACCEPT_BAD :
                 table_accept(start, window_mark, reset_mark);

      if (op_kind == OP_RAW) begin
        // nothing to judge here
      end else if (!complete) begin
        if (op_kind == OP_TABLE_WRITE) begin
          for (int i = 0; i < op_count; i++)
            if (table_writable(op_address + i)) model.maybe_byte(op_address + i, op_data[i]);
        end else if ((op_kind == OP_REG_WRITE || op_kind == OP_REG_READ) && !accept[0]) begin
          error($sformatf("%s: bytes lost on the ring", what));
        end
      end else if (!accepts(accept, status)) begin
        error($sformatf("%s: status %s, expected %s", what, status_name(status),
                        accept_names(accept)));
        if (op_kind == OP_REG_WRITE) model.register_packet_write(op_address, op_data, status);
        if (op_kind == OP_TABLE_WRITE)
          for (int i = 0; i < op_count; i++)
            if (table_writable(op_address + i)) model.maybe_byte(op_address + i, op_data[i]);
      end else begin
        case (op_kind)
          OP_REG_WRITE: model.register_packet_write(op_address, op_data, status);
          OP_REG_READ: begin
            if (status == STATUS_DONE || status == STATUS_BAD_ADDRESS) begin
              for (int i = 0; i < op_count; i++) begin
                bit ok;
                logic [7:0] value;
                value = model.register_byte(op_address + i, ok);
                if (ok && op_values[i] !== value)
                  error($sformatf("register %02h reads %02h, expected %02h", op_address + i,
                                  op_values[i], value));
              end
            end
          end
          OP_TABLE_WRITE: begin
            for (int i = 0; i < op_count; i++) begin
              if (!table_writable(op_address + i)) continue;
              if (status == STATUS_DONE) model.write_byte(op_address + i, op_data[i]);
              else model.maybe_byte(op_address + i, op_data[i]);
            end
          end
          default: begin
            if (status == STATUS_RETRY) begin
              foreach (op_values[i])
                if (op_values[i] !== 8'h00)
                  error($sformatf("%s with status retry returned data %02h", what, op_values[i]));
            end
            if (status == STATUS_DONE) begin
              for (int i = 0; i < op_count; i++) begin
                logic [7:0] value;
                logic [7:0] other;
                int allowed;
                model.expect_byte(op_address + i, value, other, allowed);
                if (allowed == 1 && op_values[i] !== value)
                  error($sformatf("table byte %04h reads %02h, expected %02h", op_address + i,
                                  op_values[i], value));
                if (allowed == 2 && op_values[i] !== value && op_values[i] !== other)
                  error($sformatf("table byte %04h reads %02h, expected %02h or %02h",
                                  op_address + i, op_values[i], value, other));
                model.settle_byte(op_address + i, op_values[i]);
              end
            end
          end
        endcase
      end
      op_status = status;
      op_request = 0;
    end
  end

  // ------------------------------------------------------------------
  // settings

  function automatic settings_t small_raster();
    settings_t s = reset_settings();
    s.h_active = 64;
    s.v_active = 18;
    s.zone_w = 4;
    s.zone_h = 2;
    s.apl_scale = 16'hFFFF;
    s.apl_shift = 1;
    s.zone_scale = 16'h4000;
    s.ir_scale = 16'hFFFF;
    s.budget = 0;
    s.guard_enable = 0;
    s.guard_step = step_scaled(4);
    s.guard_floor = 16;
    return s;
  endfunction

  function automatic byte_queue field_bytes(longint value, int count);
    byte_queue q;
    for (int i = 0; i < count; i++) q.push_back(8'(value >> (8 * i)));
    return q;
  endfunction

  // ------------------------------------------------------------------
  // table contents

  // Code 0 draws no current, so a black region keeps the running load exactly on a flat
  // ramp.
  // The gains, budgets and steps of the runs were chosen for 12-bit gains; they scale with
  // GAIN_BITS so that each run still reaches the floor, the frame gain and the cases it was
  // written for.
  function automatic longint gain_scaled(longint value);
    return value <<< (GAIN_BITS - 12);
  endfunction

  function automatic int step_scaled(int value);
    return (value + GAIN_BITS - 12 > GAIN_BITS - 1) ? GAIN_BITS - 1 : value + GAIN_BITS - 12;
  endfunction

  function automatic int current_entry(int color, int code, int version);
    int value = code == 0 ? 0 : code * 60 + int'(mix(10 + color + 8 * version, code) % 900);
    return value > 65535 ? 65535 : value;
  endfunction

  function automatic logic [31:0] code_word(int index, int version);
    int point = index * 150 + int'(mix(100 + version, index) % 2000);
    int slope = int'(mix(200 + version, index) % 4001) - 2000;
    if (point > 65535) point = 65535;
    return {16'(slope), 16'(point)};
  endfunction

  function automatic logic [31:0] curve_word(int word, int version);
    int value;
    if (word < 128) value = 4095 - word * (20 + 4 * version) - int'(mix(300 + version, word) % 16);
    else value = 4095 - (word - 128) * 12 - int'(mix(301 + version, word) % 8);
    if (value < 0) value = 0;
    return {16'h0, 16'(gain_scaled(value))};
  endfunction

  function automatic logic [31:0] gain_a_word(int item);
    if (item < 135) begin
      int band_gain = 1800 + int'(mix(400, item) % 2296);
      int slope = int'(mix(401, item) % 1201) - 600;
      return {16'(gain_scaled(slope)), 16'(gain_scaled(band_gain))};
    end
    return {16'(gain_scaled(1200 + mix(402, 2 * item + 1) % 2896)), 16'(gain_scaled(1200 + mix(402, 2 * item) % 2896))};
  endfunction

  function automatic byte_queue word_bytes(logic [31:0] word);
    byte_queue q;
    for (int k = 0; k < 4; k++) q.push_back(word[8 * k +: 8]);
    return q;
  endfunction

  function automatic int clocks_for(realtime t);
    return int'(t / pix_period) + 1;
  endfunction

  // ------------------------------------------------------------------
  // test sequences

  // Helpers and tests are methods of a class so that each is compiled once. Module tasks
  // would be inlined at every call, which made the compiled bench grow past 30 MB.
  class bench;

    task wait_frame_start();
      int mark = frames_begun;
      wait (frames_begun != mark);
    endtask

    task wait_frames(int count);
      repeat (count) wait_frame_start();
    endtask

    task wait_frame_end();
      int mark = frames_ended;
      wait (frames_ended != mark);
    endtask

    task wait_line_end();
      int mark = lines_ended;
      wait (lines_ended != mark);
    endtask

    task ring_op(int kind, int address, byte_queue data, int count, int accept, bit now,
                 output logic [7:0] status, output byte_queue values);
      wait (!op_busy);
      op_busy = 1;
      op_kind = kind;
      op_node = 1;
      op_write = kind == OP_REG_WRITE || kind == OP_TABLE_WRITE;
      op_address = address;
      op_data = data;
      op_count = count;
      op_accept = accept;
      op_now = now;
      op_request = 1;
      wait (!op_request);
      status = op_status;
      values = op_values;
      op_busy = 0;
    endtask

    task reg_write(int address, byte_queue data, input int accept = 0,
                   input bit now = 0);
      logic [7:0] status;
      byte_queue values;
      ring_op(OP_REG_WRITE, address, data, data.size(), accept, now, status, values);
    endtask

    task reg_write_byte(int address, logic [7:0] value, input int accept = 0);
      logic [7:0] status;
      byte_queue values;
      ring_op(OP_REG_WRITE, address, '{value}, 1, accept, 0, status, values);
    endtask

    task reg_read(int address, int count, output byte_queue values,
                  input int accept = 0, input bit now = 0);
      logic [7:0] status;
      byte_queue none;
      ring_op(OP_REG_READ, address, none, count, accept, now, status, values);
    endtask

    task check_register(int address, int count);
      logic [7:0] status;
      byte_queue values;
      byte_queue none;
      ring_op(OP_REG_READ, address, none, count, 0, 0, status, values);
    endtask

    task table_write(int address, byte_queue data, output logic [7:0] status,
                     input int accept = 0, input bit now = 0);
      byte_queue values;
      ring_op(OP_TABLE_WRITE, address, data, data.size(), accept, now, status, values);
    endtask

    task table_read(int address, int count, output byte_queue values,
                    output logic [7:0] status, input int accept = 0,
                    input bit now = 0);
      byte_queue none;
      ring_op(OP_TABLE_READ, address, none, count, accept, now, status, values);
    endtask

    // A packet for any node, returned as it came back.
    task raw_packet(bit write, int node, int address, byte_queue data,
                    output byte_queue back, output logic [7:0] status);
      wait (!op_busy);
      op_busy = 1;
      op_kind = OP_RAW;
      op_node = node;
      op_write = write;
      op_address = address;
      op_data = data;
      op_count = data.size();
      op_accept = 0;
      op_now = 0;
      op_request = 1;
      wait (!op_request);
      status = op_status;
      back = op_values;
      op_busy = 0;
    endtask

    // Two register reads close behind each other. They bypass the access server, which
    // sends one packet at a time, and are judged here on their status bytes.
    task read_pair(int first_address, int first_count, logic [7:0] first_status,
                   int second_address, int second_count, logic [7:0] second_status, int gap);
      byte_queue first;
      byte_queue second;
      byte_queue first_back;
      byte_queue second_back;
      bit complete;
      first = '{8'h10, 8'(first_address >> 8), 8'(first_address)};
      for (int i = 0; i <= first_count; i++) first.push_back(8'h00);
      second = '{8'h10, 8'(second_address >> 8), 8'(second_address)};
      for (int i = 0; i <= second_count; i++) second.push_back(8'h00);

      wait (!op_busy);
      op_busy = 1;
      host.transfer_pair(first, second, gap, first_back, second_back, complete);
      op_busy = 0;

      if (!complete) begin
        error("register reads back to back: bytes lost on the ring");
        return;
      end
      if (first_back[first_count + 3] !== first_status)
        error($sformatf("read at %04h followed after %0d idle clocks: status %s, expected %s",
                        first_address, gap, status_name(first_back[first_count + 3]),
                        status_name(first_status)));
      if (second_back[second_count + 3] !== second_status)
        error($sformatf("read at %04h sent %0d idle clocks after another: status %s, expected %s",
                        second_address, gap, status_name(second_back[second_count + 3]),
                        status_name(second_status)));
      if (first_address == REG_ID && first_back[3] !== ID_VALUE)
        error($sformatf("ID read back to back reads %02h", first_back[3]));
      if (second_address == REG_ID && second_back[3] !== ID_VALUE)
        error($sformatf("ID read back to back reads %02h", second_back[3]));
    endtask

    task write_settings(settings_t s);
      byte_queue q;
      reg_write_byte(REG_CONTROL, {6'd0, s.dither, s.run});
      q = field_bytes(s.h_active, 2);
      q = {q, field_bytes(s.v_active, 2)};
      q.push_back(s.zone_w);
      q.push_back(s.zone_h);
      reg_write(REG_H_ACTIVE, q);
      q = field_bytes(s.apl_scale, 2);
      q.push_back({5'd0, s.apl_shift});
      reg_write(REG_APL_SCALE, q);
      q = field_bytes(s.zone_scale, 2);
      q = {q, field_bytes(s.ir_scale, 2)};
      q = {q, field_bytes(s.budget, 4)};
      reg_write(REG_ZONE_SCALE, q);
      q = {};
      q.push_back({7'd0, s.guard_enable});
      q.push_back({4'd0, s.guard_step});
      q.push_back(s.guard_floor);
      q.push_back(8'h00);
      reg_write(REG_GUARD_ENABLE, q);
    endtask

    task commit(input int accept = 0);
      reg_write_byte(REG_COMMIT, 8'h01, accept);
    endtask

    // Waits until the next frame start is far enough for a commit or a snapshot read to
    // land in a known frame.
    task wait_quiet(realtime span);
      while (1) begin
        if (!video_running) return;
        if ($realtime - last_frame_start_time > 1500.0 && next_frame_start_time - $realtime > span)
          return;
        @(negedge ring_clk);
      end
    endtask

    task commit_settings(settings_t s);
      wait_quiet(8000.0);
      write_settings(s);
      wait_quiet(3000.0);
      commit();
    endtask

    // Waits for the frame start that applies a pending commit, then checks COMMIT.
    task wait_applied();
      int frames = 0;
      while (model.commit_pending || alternative != null) begin
        wait_frame_start();
        #(1500.0);
        wait (alternative == null);
        frames++;
        if (frames > 3) begin
          error("testbench: commit still pending in the model");
          return;
        end
      end
      check_register(REG_COMMIT, 1);
    endtask

    task check_snapshot();
      wait_quiet(3000.0);
      check_register(REG_FRAME_COUNT, 9);
      check_register(REG_MIN_GAIN, 3);
    endtask

    task load_words(int base, int first, int count, int kind, int version,
                    input int chunk = 256);
      byte_queue q;
      logic [7:0] status;
      for (int w = first; w < first + count; w++) begin
        logic [31:0] word;
        case (kind)
          0, 1, 2, 3: word = {16'(current_entry(kind, 2 * w + 1, version)),
                              16'(current_entry(kind, 2 * w, version))};
          4: word = code_word(w, version);
          5: word = curve_word(w, version);
          default: word = gain_a_word(w);
        endcase
        q = {q, word_bytes(word)};
        if (q.size() >= chunk || w == first + count - 1) begin
          int address = base + 4 * (w + 1) - q.size();
          table_write(address, q, status);
          if (status != STATUS_DONE) error($sformatf("table load at %04h: %s", address,
                                                     status_name(status)));
          q = {};
        end
      end
    endtask

    task load_tables(int code_max);
      int words = (code_max >> 1) + 1;
      load_words('h4000, 0, words, 0, 0);
      load_words('h4800, 0, words, 1, 0);
      load_words('h5000, 0, words, 2, 0);
      load_words('h5800, 0, words, 3, 0);
      load_words('h7000, 0, 256, 4, 0);
      load_words('h7400, 0, 256, 5, 0);
      load_words('h7800, 0, 207, 6, 0);
    endtask

    // Resets are asserted a fraction of a nanosecond off any clock edge, so that no edge
    // and no assertion fall in one time step.
    task pixel_reset_assert();
      #(0.013);
      pix_rst_n = 0;
      model.pixel_reset();
      alternative = null;
      pixel_reset_changes++;
      pixel_reset_change_time = $realtime;
    endtask

    task pixel_reset_release();
      pix_rst_n = 1;
      model.pixel_release();
      pixel_reset_changes++;
      pixel_reset_change_time = $realtime;
    endtask

    task pixel_reset_pulse(realtime width);
      pixel_reset_assert();
      #(width);
      pixel_reset_release();
    endtask

    task ring_reset_assert();
      #(0.017);
      ring_rst_n = 0;
      model.ring_reset();
    endtask

    task ring_reset_release();
      ring_rst_n = 1;
      if (snapshot_due != 0) snapshot_due = $realtime + 600.0;
    endtask

    task ring_reset_pulse(realtime width);
      ring_reset_assert();
      #(width);
      ring_reset_release();
    endtask

    // Holds a reset for the minimum length, then sends a packet whose header is sampled
    // `offset` rising ring_clk edges after the first edge that follows the release (before
    // that edge when negative).
    task release_packet(bit ring, int offset, byte_queue packet, output byte_queue back,
                        output bit complete);
      wait (!op_busy);
      op_busy = 1;
      @(negedge ring_clk);
      if (ring) ring_reset_assert();
      else pixel_reset_assert();
      #(RESET_MIN + RING_PERIOD);
      @(negedge ring_clk);
      if (offset >= 0) begin
        #(1.0);
        if (ring) ring_reset_release();
        else pixel_reset_release();
        repeat (offset) @(negedge ring_clk);
      end
      fork
        host.transfer_now(packet, back, complete);
        if (offset < 0) begin
          @(posedge ring_clk);
          repeat (-offset - 1) @(posedge ring_clk);
          #(5.0);
          if (ring) ring_reset_release();
          else pixel_reset_release();
        end
      join
      op_busy = 0;
    endtask

    // The first packets after each reset ends, in normal and in test mode. Table reads
    // after a pixel reset get not ready one edge early and are served on time; ID reads
    // after a ring reset are lost one edge early. A table write on time is taken whole.
    task check_release_edges(bit test);
      int first = test ? -2 : 0;
      byte_queue packet;
      byte_queue back;
      byte_queue values;
      logic [7:0] status;
      bit complete;
      string mode = "";
      if (test) mode = " in test mode";
      test_mode = test;
      for (int offset = first - 1; offset <= first; offset++) begin
        int address = 'h7000 + 4 * (120 + 2 * offset + 8 * test);
        packet = '{8'h10, 8'(address >> 8), 8'(address), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        release_packet(0, offset, packet, back, complete);
        #(300.0);
        if (!complete) begin
          error("table read after a pixel reset: bytes lost on the ring");
        end else if (back[7] !== (offset < first ? STATUS_NOT_READY : STATUS_DONE)) begin
          error($sformatf("table read sampled %0d edges after a pixel reset%s: status %s", offset,
                          mode, status_name(back[7])));
        end else if (back[7] === STATUS_DONE) begin
          for (int i = 0; i < 4; i++) begin
            byte unsigned value;
            byte unsigned other;
            int allowed;
            model.expect_byte(address + i, value, other, allowed);
            if (allowed == 1 && back[3 + i] !== value)
              error($sformatf("table byte %04h reads %02h after a pixel reset, expected %02h",
                              address + i, back[3 + i], value));
          end
        end

        packet = '{8'h10, 8'h00, 8'(REG_ID), 8'h00, 8'h00};
        release_packet(1, offset, packet, back, complete);
        if (offset < first && complete)
          error($sformatf("ID read sampled %0d edges after a ring reset%s was answered", offset,
                          mode));
        if (offset == first && !complete)
          error($sformatf("ID read sampled %0d edges after a ring reset%s was lost", offset, mode));
        else if (offset == first && (back[3] !== ID_VALUE || back[4] !== STATUS_DONE))
          error($sformatf("ID read sampled %0d edges after a ring reset%s: ID %02h, status %s",
                          offset, mode, back[3], status_name(back[4])));
      end

      for (int ring = 0; ring < 2; ring++) begin
        int address = 'h7000 + 4 * (140 + 2 * ring + 4 * test);
        logic [31:0] word = code_word(140 + 2 * ring + 4 * test, 5);
        string domain = "pixel";
        if (ring) domain = "ring";
        packet = {8'h18, 8'(address >> 8), 8'(address), word_bytes(word), 8'h00};
        release_packet(ring, first, packet, back, complete);
        if (!complete || back[7] !== STATUS_DONE) begin
          error($sformatf("table write sampled %0d edges after a %s reset%s: %s", first, domain,
                          mode, complete ? status_name(back[7]) : "lost"));
          for (int i = 0; i < 4; i++) model.maybe_byte(address + i, word[8 * i +: 8]);
        end else begin
          for (int i = 0; i < 4; i++) model.write_byte(address + i, word[8 * i +: 8]);
        end
        #(300.0);
        table_read(address, 4, values, status, ACCEPT_DONE);
      end
      test_mode = 0;
    endtask

    // Holds both resets for at least the minimum length, then releases them.
    task power_up(realtime width);
      pix_rst_n = 0;
      ring_rst_n = 0;
      #(width);
      @(negedge ring_clk);
      #(real'(random_range(0, 40)));
      ring_rst_n = 1;
      #(real'(random_range(0, 60)));
      pixel_reset_release();
      repeat (4) @(negedge ring_clk);
      host.check_enable = 1;
    endtask

    task start_video(int pairs, int rows, int hblank, int front, int back,
                     int pattern, int code_max);
      video_pairs = pairs;
      video_next_pairs = pairs;
      video_rows = rows;
      video_hblank = hblank;
      video_front = front;
      video_back = back;
      video_pattern = pattern;
      video_code_max = code_max;
      video_stop = 0;
    endtask

    // After a pixel reset set A is in use again and RUN is low: the host loads set A,
    // settles the slope with RUN low, then commits RUN.
    task restart(settings_t s);
      settings_t idle = s;
      idle.run = 0;
      load_words('h7800, 0, 207, 6, 0);
      commit_settings(idle);
      wait_applied();
      commit_settings(s);
      wait_applied();
    endtask

    // Reset, load the tables with RUN low and the video running, commit the settings with
    // RUN still low so that the guard slope is settled, then commit RUN.
    task bring_up(settings_t s, int code_max);
      settings_t idle = s;
      idle.run = 0;
      power_up(300.0);
      check_register(REG_ID, 1);
      start_video(s.h_active, s.v_active, 48, 120, 1300, PATTERN_PATCHES, code_max);
      load_tables(code_max);
      write_settings(idle);
      wait_quiet(2000.0);
      commit();
      wait_applied();
      commit_settings(s);
      wait_applied();
    endtask

    // sustained full-length lines
    task test_workload();
      settings_t s = small_raster();
      settings_t idle;
      s.h_active = 960;
      s.v_active = 27;
      s.zone_w = 60;
      s.zone_h = 3;
      s.run = 1;
      s.dither = 1;
      s.guard_enable = 1;
      s.guard_step = step_scaled(3);
      s.guard_floor = 40;
      s.budget = gain_scaled(500_000_000);
      s.zone_scale = 16'h0400;
      s.apl_scale = 16'h4000;
      s.ir_scale = 16'hFFFF;
      idle = s;
      idle.run = 0;
      power_up(300.0);
      check_register(REG_ID, 1);
      load_tables(1023);
      write_settings(idle);
      commit();
      start_video(960, 27, 80, 120, 1200, PATTERN_PATCHES, 1023);
      wait_applied();
      commit_settings(s);
      wait_applied();
      measure = 1;
      wait_frames(1);
      video_pattern = PATTERN_RANDOM;
      check_snapshot();
      wait_frames(1);
      video_pattern = PATTERN_PATCHES;
      wait_frames(2);
      check_snapshot();
      measure = 0;
      if (model.guard_steps_down == 0 || model.guard_steps_up == 0)
        note("the guard did not step both ways in this run");
      if (measure_pairs_in > 0)
        $display("FIGURE pixels_per_clock %0.3f", 2.0 * real'(measure_pairs_out) /
                 real'(measure_pairs_in));
    endtask

    // in-frame guard cases
    task test_guard();
      settings_t s = small_raster();
      s.run = 1;
      s.guard_enable = 1;
      s.apl_shift = 0;
      s.budget = gain_scaled(700_000_000);
      bring_up(s, 1023);

      // full white, floor reached
      video_pattern = PATTERN_WHITE;
      wait_frames(1);
      check_snapshot();
      if (model.guard_floor_holds == 0) error("testbench: the guard never reached its floor");

      // black then white under a slope near 2^32
      s.budget = 32'hFFFF_FFFF;
      commit_settings(s);
      video_pattern = PATTERN_HALF;
      wait_applied();
      check_snapshot();

      // black then white with no slope: the running load sits exactly at zero through the
      // black half, which must step up (hold at the frame gain), not down
      s.budget = 0;
      commit_settings(s);
      wait_applied();
      check_snapshot();

      // black then white, single steps, floor far away
      s.budget = gain_scaled(450_000_000);
      s.guard_step = step_scaled(0);
      s.guard_floor = 255;
      commit_settings(s);
      wait_applied();
      check_snapshot();

      // largest step, floor clipped at zero
      s.budget = gain_scaled(300_000_000);
      s.guard_step = step_scaled(11);
      s.guard_floor = 255;
      commit_settings(s);
      video_pattern = PATTERN_PATCHES;
      wait_applied();
      check_snapshot();

      // step field above G - 1
      s.guard_step = step_scaled(15);
      s.guard_floor = 1;
      s.budget = gain_scaled(400_000_000);
      commit_settings(s);
      wait_applied();

      // frame gain at the floor
      s.guard_step = step_scaled(5);
      s.guard_floor = 0;
      s.budget = gain_scaled(100_000_000);
      commit_settings(s);
      video_pattern = PATTERN_WHITE;
      wait_applied();
      check_snapshot();

      // guard off, load still runs
      s.guard_enable = 0;
      s.guard_floor = 16;
      s.guard_step = step_scaled(4);
      commit_settings(s);
      wait_applied();
      check_snapshot();

      // gain moving at every line end, with dither and varied blanking
      s.guard_enable = 1;
      s.guard_step = step_scaled(2);
      s.guard_floor = 60;
      s.budget = gain_scaled(520_000_000);
      s.dither = 1;
      commit_settings(s);
      video_pattern = PATTERN_RANDOM;
      video_hblank = 40;
      wait_applied();
      video_hblank = 41;
      video_pattern = PATTERN_PATCHES;
      wait_frames(1);
      check_snapshot();
      if (model.guard_steps_down == 0 || model.guard_steps_up == 0)
        error("testbench: the guard never stepped both ways");
    endtask

    // Sends single-byte writes back to back until the given time, to entries the video uses.
    task write_stream(realtime stop_time, int first_word);
      int k = 0;
      while ($realtime < stop_time) begin
        byte_queue q;
        logic [7:0] status;
        int word = (first_word + k) % 256;
        q.push_back(8'(mix(500 + k, word)));
        table_write('h7000 + 4 * word + (k & 3), q, status);
        k++;
        host.idle_gap = random_range(1, 3);
      end
      host.idle_gap = 1;
    endtask

    // Rewrites the code curve so the next frame starts from known entries.
    task restore_code_curve(int version);
      load_words('h7000, 0, 256, 4, version, 1024);
    endtask

    // table window: writes around line and frame ends, bursts against the window
    task test_window();
      settings_t s = small_raster();
      byte_queue values;
      logic [7:0] status;
      realtime completion;
      s.run = 1;
      s.guard_enable = 1;
      s.budget = gain_scaled(600_000_000);
      bring_up(s, 767);
      video_back = clocks_for(90000.0);

      // reads and writes during active video get retry
      wait_frame_start();
      #(2000.0);
      table_read('h7000, 4, values, status, ACCEPT_RETRY);
      table_read('h4000, 2, values, status, ACCEPT_RETRY);

      // writes to code-curve entries in use, back to back from the frame end through the
      // controller run; refused until the window opens, then rewritten with known data
      wait_frame_end();
      completion = $realtime + CONTROLLER_LENGTH * pix_period;
      write_stream(completion + 3000.0, 0);
      restore_code_curve(1);
      table_read('h7000 + 4 * 17, 4, values, status, ACCEPT_DONE);

      // the same from a point in the lines, through every line end and the frame end
      wait_frame_start();
      #(real'(random_range(200, 800)) * pix_period);
      completion = next_frame_end_time + CONTROLLER_LENGTH * pix_period;
      write_stream(completion + 2000.0, 40);
      restore_code_curve(2);

      // full code curve burst inside the window, used from the next frame
      wait_frame_start();
      wait_frame_end();
      #(CONTROLLER_LENGTH * pix_period + 500.0);
      restore_code_curve(3);
      if (!model.window_open()) error("testbench: burst finished outside the window");

      // a burst whose last byte arrives around the window close, to unused entries; the
      // read-back in the next window shows which bytes landed
      for (int trial = 0; trial < 3; trial++) begin
        byte_queue q;
        realtime start;
        int address = 'h4000 + 2 * 800 + 64 * trial;
        for (int i = 0; i < 64; i++) q.push_back(8'(mix(600 + trial, i)));
        wait_frame_start();
        wait_frame_end();
        start = next_frame_start_time - (q.size() + 3) * RING_PERIOD +
                real'(trial == 0 ? -12 : trial == 1 ? random_range(-8, -3) : random_range(-3, 2)) *
                RING_PERIOD;
        #(start - $realtime);
        table_write(address, q, status, ACCEPT_DONE | ACCEPT_RETRY);
        note($sformatf("write across the window close: %s", status_name(status)));
        wait_frame_start();
        wait_frame_end();
        #(CONTROLLER_LENGTH * pix_period + 500.0);
        for (int w = 0; w < 16; w++) table_read(address + 4 * w, 4, values, status, ACCEPT_DONE);
      end

      // a burst too long for what is left of the window
      begin
        byte_queue q;
        for (int i = 0; i < 512; i++) q.push_back(8'(mix(700, i)));
        wait_frame_start();
        wait_frame_end();
        #(real'(video_back - 400) * pix_period);
        table_write('h4000 + 2 * 768, q, status, ACCEPT_DONE | ACCEPT_RETRY);
        if (status != STATUS_RETRY) error("a burst across the window close was not refused");
        wait_frame_end();
        #(CONTROLLER_LENGTH * pix_period + 300.0);
        table_write('h4000 + 2 * 768, q, status, ACCEPT_DONE);
      end

      // RUN low: the window stays open and reads of gain set B wait for the port
      s.run = 0;
      commit_settings(s);
      wait_applied();
      // A read that meets the scaler's reads may come back too late and get retry; the
      // host repeats it.
      for (int k = 0; k < 24; k++) begin
        int word = k < 12 ? 135 + random_range(0, 120) : 391 + random_range(0, 85);
        int tries = 0;
        status = STATUS_RETRY;
        while (status == STATUS_RETRY && tries < 4) begin
          table_read('h6800 + 4 * word, 4, values, status, ACCEPT_DONE | ACCEPT_RETRY);
          tries++;
        end
        if (status != STATUS_DONE) error("a read of gain set B got retry four times running");
        if (tries > 1) band_read_retries++;
      end
      note($sformatf("reads of gain set B with the video running: %0d of 24 needed a repeat",
                     band_read_retries));
      table_read('h7800 + 4 * 3, 4, values, status, ACCEPT_DONE);
      wait_frames(1);

      // RUN high again: writes of several bytes in active video get retry however many
      // bytes are refused, and none of them lands. They are sent raw so that the model
      // keeps the old contents and the read-back in the next window checks them.
      s.run = 1;
      commit_settings(s);
      wait_applied();
      wait_frame_start();
      #(2000.0);
      for (int k = 0; k < 12; k++) begin
        byte_queue q;
        byte_queue back;
        int count = k < 9 ? k + 1 : 4 * k - 24;
        int address = 'h7000 + 4 * (64 + 8 * k);
        for (int i = 0; i < count; i++) q.push_back(8'(mix(1000 + k, i)));
        if ($realtime + real'(count + 30) * RING_PERIOD > next_frame_end_time) begin
          wait_frame_start();
          #(2000.0);
        end
        raw_packet(1, 1, address, q, back, status);
        if (status != STATUS_RETRY)
          error($sformatf("write of %0d bytes in active video: status %s, expected retry", count,
                          status_name(status)));
      end

      // read back in the window with RUN high
      wait_frame_end();
      #(CONTROLLER_LENGTH * pix_period + 500.0);
      for (int k = 0; k < 12; k++) begin
        int count = k < 9 ? k + 1 : 4 * k - 24;
        for (int w = 0; w < (count + 3) / 4; w++)
          table_read('h7000 + 4 * (64 + 8 * k + w), 4, values, status, ACCEPT_DONE);
      end
      for (int k = 0; k < 8; k++)
        table_read('h7000 + 4 * random_range(0, 255) + k % 4, 1, values, status, ACCEPT_DONE);
      wait_frames(1);
    endtask

    // frame controller: blanking just long enough and just too short. The source takes
    // video_back at each frame start, so a change acts on the blanking after that frame.
    task test_controller();
      settings_t s = small_raster();
      logic [7:0] status;
      int overruns;
      s.run = 1;
      s.guard_enable = 1;
      s.budget = gain_scaled(650_000_000);
      s.apl_shift = 1;
      bring_up(s, 1023);

      // just long enough: every run completes and its gains are used
      video_back = 1100;
      wait_frames(3);
      check_snapshot();
      if (model.completions < 2) error("testbench: the controller did not complete");

      // too short: overrun, gains and set kept, window closed until the next completed run
      overruns = model.overruns;
      video_back = 1000;
      wait_frame_start();
      video_back = 1100;
      wait_frame_end();
      #(900.0 * pix_period);
      table_write('h7000, word_bytes(code_word(0, 0)), status);
      wait_frame_start();
      #(2.0 * pix_period);
      if (model.overruns != overruns + 1) error("testbench: no overrun was produced");
      check_snapshot();
      wait_frame_end();
      #((CONTROLLER_LENGTH - 60) * pix_period);
      table_write('h7000, word_bytes(code_word(0, 0)), status);
      #(200.0 * pix_period);
      table_write('h7000, word_bytes(code_word(0, 0)), status);
      wait_frame_start();
      check_snapshot();

      // overrun twice in a row, then recover
      video_back = 1000;
      wait_frame_start();
      wait_frame_start();
      video_back = 1100;
      wait_frame_start();
      check_snapshot();
      wait_frames(2);
      check_snapshot();

      // just long enough after the shortest front porch
      video_front = 100;
      wait_frames(2);
      check_snapshot();
      if (model.overruns != overruns + 3) error("testbench: overruns not as planned");
    endtask

    // raster rules and register access rules
    task test_raster();
      settings_t s = small_raster();
      settings_t bad;
      byte_queue values;
      byte_queue back;
      byte_queue none;
      logic [7:0] status;
      s.run = 1;
      s.guard_enable = 1;
      s.budget = gain_scaled(600_000_000);
      bring_up(s, 1023);

      // each illegal raster is refused and changes nothing
      for (int k = 0; k < 12; k++) begin
        bad = s;
        case (k)
          0: bad.h_active = 0;
          1: begin bad.h_active = 961; bad.zone_w = 61; end
          2: bad.v_active = 0;
          3: begin bad.v_active = 1081; bad.zone_h = 121; end
          4: begin bad.zone_w = 3; bad.h_active = 46; end
          5: bad.zone_h = 0;
          6: bad.h_active = 60;
          7: bad.h_active = 65;
          8: bad.v_active = 16;
          9: bad.v_active = 19;
          10: begin bad.zone_w = 63; bad.h_active = 950; bad.zone_h = 134; bad.v_active = 1076; end
          default: begin bad.zone_w = 62; bad.h_active = 960; bad.zone_h = 133; bad.v_active = 1080; end
        endcase
        wait_quiet(4000.0);
        write_settings(bad);
        commit(ACCEPT_REFUSED);
        check_register(REG_COMMIT, 1);
        if (k % 4 == 3) wait_frames(1);
      end
      wait_quiet(4000.0);
      write_settings(s);
      check_register(REG_COMMIT, 1);
      commit();
      check_register(REG_COMMIT, 1);
      wait_applied();

      // largest legal zone with full-length lines, then back; the frame never ends at
      // this raster
      bad = s;
      bad.zone_w = 61;
      bad.h_active = 950;
      bad.zone_h = 134;
      bad.v_active = 1076;
      commit_settings(bad);
      video_next_pairs = 950;
      wait_applied();
      wait_frames(1);
      commit_settings(s);
      video_next_pairs = 64;
      wait_applied();

      // raster smaller than the video: pairs outside it leave as zero
      bad = s;
      bad.h_active = 62;
      bad.v_active = 17;
      commit_settings(bad);
      wait_applied();
      wait_frames(2);
      check_snapshot();
      commit_settings(s);
      wait_applied();

      // access rules
      reg_write_byte(REG_ID, 8'h00, ACCEPT_BAD);
      reg_write_byte('h03, 8'h00, ACCEPT_BAD);
      reg_read(REG_ZONE_W, 3, values, ACCEPT_BAD);
      reg_read('h49, 1, values, ACCEPT_BAD);
      reg_read('h0100, 1, values, ACCEPT_BAD);
      reg_write_byte(REG_GUARD_MARGIN, 8'h0F);
      check_register(REG_GUARD_ENABLE, 4);
      check_register(REG_ID, 3);
      check_register(REG_H_ACTIVE, 6);
      check_register(REG_APL_SCALE, 3);
      check_register(REG_ZONE_SCALE, 8);
      table_write('h6000, word_bytes(0), status, ACCEPT_BAD);
      table_write('h7C00, word_bytes(0), status, ACCEPT_BAD);
      table_read('h4002, 4, values, status, ACCEPT_BAD);
      table_read('h7C00, 1, values, status, ACCEPT_BAD);

      // another node's packets and short packets pass unchanged
      raw_packet(0, 2, REG_ID, '{8'h00}, back, status);
      if (back.size() != 5 || back[3] !== 8'h00 || back[4] !== 8'h00)
        error("a read for another node was changed");
      raw_packet(1, 3, REG_CONTROL, '{8'h00}, back, status);
      if (back.size() != 5 || back[4] !== 8'h00) error("a write for another node was changed");
      raw_packet(1, 1, REG_CONTROL, none, back, status);
      if (back.size() != 4 || back[3] !== 8'h00) error("a short packet was changed");
      check_register(REG_CONTROL, 1);
      wait_frames(1);
      check_snapshot();

      // lines shorter than H_ACTIVE: every row still takes its own zone gains
      bad = s;
      bad.zone_w = 61;
      bad.h_active = 950;
      bad.zone_h = 120;
      bad.v_active = 1076;
      commit_settings(bad);
      wait_applied();
      wait_frames(1);

      // packets close behind each other: the next header reaches the node before the status
      // byte of the one ahead has left, and must not change that status
      for (int gap = 1; gap <= 9; gap++) begin
        read_pair('h49, 1, STATUS_BAD_ADDRESS, REG_ID, 1, STATUS_DONE, gap);
        read_pair(REG_ID, 1, STATUS_DONE, 'h49, 1, STATUS_BAD_ADDRESS, gap);
        read_pair(REG_FRAME_TOTAL + 4, 2, STATUS_BAD_ADDRESS, REG_CONTROL, 1, STATUS_DONE, gap);
        read_pair(REG_H_ACTIVE, 6, STATUS_DONE, 'h0100, 1, STATUS_BAD_ADDRESS, gap);
      end
    endtask

    // Pixel reset asserted a few clocks before a line end. The minimum length ends in the
    // blanking after that line; a longer one is held to the next line end and released
    // in its blanking, so that no pair meets the release.
    task pixel_reset_mid_line(realtime width);
      wait_line_end();
      wait (video_in_line);
      #(real'(video_pairs - 6) * pix_period + real'(random_range(0, 900)) / 100.0);
      pixel_reset_assert();
      #(width);
      if (width > RESET_MIN) begin
        wait_line_end();
        #(10.0 * pix_period);
      end
      pixel_reset_release();
    endtask

    // ring reset alone, in each phase of each handshake
    task test_reset_ring();
      settings_t s = small_raster();
      byte_queue values;
      byte_queue q;
      logic [7:0] status;
      bit complete;
      s.run = 1;
      s.guard_enable = 1;
      s.budget = gain_scaled(600_000_000);
      bring_up(s, 1023);
      video_back = clocks_for(60000.0);

      // mid-traffic during active video, minimum length, then an access at once
      wait_frame_start();
      #(3000.0);
      fork
        reg_read(REG_H_ACTIVE, 6, values, ACCEPT_DONE | ACCEPT_LOST);
      join_none
      #(real'(random_range(60, 400)));
      @(negedge ring_clk);
      ring_reset_pulse(RESET_MIN);
      wait (!host.busy);
      @(negedge ring_clk);
      ring_rst_n = 0;
      model.ring_reset();
      #(RESET_MIN - RING_PERIOD / 2.0);
      @(negedge ring_clk);
      ring_rst_n = 1;
      reg_read(REG_ID, 1, values, ACCEPT_DONE, 1);
      check_register(REG_FRAME_COUNT, 2);
      check_register(REG_CONTROL, 1);
      check_register(REG_H_ACTIVE, 6);
      check_register(REG_GUARD_ENABLE, 4);
      wait_frame_start();
      check_snapshot();

      // commit, request up: withdrawn, not applied
      s.dither = 1;
      wait_quiet(8000.0);
      write_settings(s);
      wait_quiet(6000.0);
      commit();
      check_register(REG_COMMIT, 1);
      #(real'(random_range(0, 1500)));
      ring_reset_pulse(RESET_MIN + real'(random_range(0, 100)));
      #(200.0);
      check_register(REG_COMMIT, 1);
      wait_frame_start();
      #(1500.0);
      check_register(REG_CONTROL, 1);
      commit();
      wait_applied();

      // commit, acknowledge up: applied
      s.dither = 0;
      s.budget = gain_scaled(550_000_000);
      commit_settings(s);
      wait_frame_start();
      #(real'(random_range(1, 8)) * pix_period);
      ring_reset_pulse(RESET_MIN);
      #(1000.0);
      check_register(REG_COMMIT, 1);
      reg_write_byte(REG_APL_SHIFT, {5'd0, s.apl_shift});

      // table write cut by the reset, then the same bytes again with new data. The data
      // repeat the shape of a read packet for this node, so that the tail that follows
      // the release would be answered if the node took it for a packet.
      wait_frame_end();
      #(CONTROLLER_LENGTH * pix_period + 500.0);
      q = {};
      for (int i = 0; i < 48; i++) q.push_back(i % 5 == 0 ? 8'h10 : 8'h00);
      fork
        table_write('h4000 + 2 * 900, q, status, ACCEPT_DONE | ACCEPT_RETRY);
      join_none
      #(real'(random_range(4, 40)) * RING_PERIOD + real'(random_range(0, 49)));
      ring_reset_pulse(RESET_MIN);
      wait (!host.busy);
      q = {};
      for (int i = 0; i < 48; i++) q.push_back(8'(mix(801, i)));
      @(negedge ring_clk);
      table_write('h4000 + 2 * 900, q, status, ACCEPT_DONE, 1);
      #(2000.0);
      for (int w = 0; w < 12; w++) table_read('h4000 + 2 * 900 + 4 * w, 4, values, status, ACCEPT_DONE);

      // A ring reset 5 ns after the edge that pushes data byte `cut` of a burst. The bytes
      // ahead of it were taken by the pixel side and are in their SRAM, that byte is still
      // in the FIFO and is dropped, and the node takes nothing after it. The burst's words
      // and their neighbours are read back after a write elsewhere.
      for (int trial = 0; trial < 3; trial++) begin
        int cut = trial == 0 ? 0 : trial == 1 ? 7 : random_range(1, 30);
        int address = 'h5000 + 2 * (700 + 40 * trial);
        byte_queue packet;
        byte_queue back;
        bit complete;
        wait_frame_end();
        #(CONTROLLER_LENGTH * pix_period + 500.0);
        packet = '{8'h18, 8'(address >> 8), 8'(address)};
        for (int i = 0; i < 32; i++) packet.push_back(8'(mix(1200 + trial, i)));
        packet.push_back(8'h00);
        wait (!op_busy);
        op_busy = 1;
        fork
          host.transfer(packet, back, complete);
          begin
            do @(posedge ring_clk); while (!ring_in_valid);
            repeat (5 + cut) @(posedge ring_clk);
            #(5.0);
            ring_reset_assert();
            #(RESET_MIN);
            ring_reset_release();
          end
        join
        op_busy = 0;
        for (int i = 0; i < cut; i++) model.write_byte(address + i, packet[3 + i]);
        table_write(address + 64, word_bytes(mix(1210, trial)), status, ACCEPT_DONE);
        for (int w = -1; w <= 8; w++) table_read(address + 4 * w, 4, values, status, ACCEPT_DONE);
      end

      // table read cut in each phase
      for (int phase = 0; phase < 6; phase++) begin
        fork
          table_read('h7000 + 4 * phase, 4, values, status, ACCEPT_DONE | ACCEPT_RETRY);
        join_none
        #(real'(phase * 2 + 1) * RING_PERIOD + real'(random_range(0, 49)));
        ring_reset_pulse(RESET_MIN);
        wait (!host.busy);
        @(negedge ring_clk);
        table_read('h7000 + 4 * phase + 4, 4, values, status, ACCEPT_DONE, 1);
      end

      // snapshot requested while the ring domain is in reset: copied after the release
      video_back = 1300;
      for (int trial = 0; trial < 2; trial++) begin
        wait_frame_end();
        #(next_frame_start_time - $realtime - 60.0 - real'(random_range(0, 40)));
        ring_reset_pulse(RESET_MIN);
        #(400.0);
        model.snapshot_crossed();
        check_register(REG_FRAME_COUNT, 9);
        check_register(REG_MIN_GAIN, 3);
      end

      // snapshot crossing: reset at frame start plus a few clocks; a snapshot still
      // pending at the reset is copied after it, one already copied is cleared
      for (int trial = 0; trial < 4; trial++) begin
        realtime offset;
        realtime start;
        logic [15:0] count;
        wait_frame_start();
        start = next_frame_start_time;
        #(real'(random_range(0, 12)) * pix_period + 0.4);
        offset = $realtime - start;
        ring_reset_pulse(RESET_MIN);
        #(1000.0);
        raw_packet(0, 1, REG_FRAME_COUNT, '{8'h00, 8'h00}, values, status);
        if (status != STATUS_DONE) error("status read after a ring reset not done");
        count = values.size() == 6 ? {values[4], values[3]} : 16'hFFFF;
        note($sformatf("ring reset %0.1f ns after frame start: FRAME_COUNT reads %0d", offset,
                       count));
        if (count != model.snapshot.frame_count && (count != 0 || offset < 50.0))
          error($sformatf("FRAME_COUNT %0d after a ring reset %0.1f ns after frame start, expected %s%0d",
                          count, offset, offset < 50.0 ? "" : "0 or ", model.snapshot.frame_count));
        if (count != 0) model.snapshot_crossed();
        wait_frames(1);
        check_snapshot();
      end
      wait_frames(2);
      check_snapshot();

      // refused bytes ahead of a ring reset leave nothing for the next write packet
      video_back = clocks_for(30000.0);
      wait_frame_start();
      for (int trial = 0; trial < 3; trial++) begin
        wait_frame_start();
        #(2000.0);
        for (int k = 0; k <= trial; k++) begin
          byte_queue back;
          raw_packet(1, 1, 'h7000 + 4 * (200 + k), '{8'(mix(1100 + trial, k))}, back, status);
          if (status != STATUS_RETRY)
            error($sformatf("write in active video: status %s, expected retry",
                            status_name(status)));
        end
        #(real'(random_range(0, 400)));
        ring_reset_pulse(RESET_MIN);
        wait_frame_end();
        #(CONTROLLER_LENGTH * pix_period + 500.0);
        table_write('h7000 + 4 * (210 + trial), word_bytes(code_word(210 + trial, 4)), status,
                    ACCEPT_DONE);
        table_read('h7000 + 4 * 200, 4, values, status, ACCEPT_DONE);
      end
      wait_frames(1);
      check_snapshot();
    endtask

    // pixel reset alone, in each phase of each handshake
    task test_reset_pixel();
      settings_t s = small_raster();
      byte_queue values;
      byte_queue q;
      logic [7:0] status;
      s.run = 1;
      s.guard_enable = 1;
      s.budget = gain_scaled(600_000_000);
      bring_up(s, 1023);

      // mid-traffic, long enough for whole packets inside it: accesses that need the
      // pixel domain get not ready, the others are served, staging is kept
      check_snapshot();
      fork
        pixel_reset_mid_line(5000.0);
      join_none
      wait (!pix_rst_n);
      table_read('h7000, 4, values, status, ACCEPT_NOT_READY);
      table_write('h7000, word_bytes(code_word(0, 0)), status, ACCEPT_NOT_READY);
      commit(ACCEPT_NOT_READY);
      check_register(REG_COMMIT, 1);
      check_register(REG_ID, 1);
      check_register(REG_H_ACTIVE, 6);
      wait (pix_rst_n);
      check_register(REG_FRAME_COUNT, 9);
      check_register(REG_CONTROL, 1);
      wait_frames(1);
      check_snapshot();
      restart(s);
      wait_frames(1);
      check_snapshot();

      // mid-traffic at the minimum length, with a table access in the first ring cycle
      // after the release
      fork
        pixel_reset_mid_line(RESET_MIN);
      join_none
      wait (!pix_rst_n);
      wait (pix_rst_n);
      @(negedge ring_clk);
      table_read('h7000, 4, values, status, ACCEPT_DONE, 1);
      check_register(REG_COMMIT, 1);
      table_read('h7000, 4, values, status, ACCEPT_DONE);
      wait_frames(1);
      restart(s);
      wait_frames(1);
      check_snapshot();

      // commit pending, then pixel reset: settings at reset values
      s.dither = 1;
      commit_settings(s);
      #(real'(random_range(0, 3000)));
      pixel_reset_pulse(RESET_MIN + real'(random_range(0, 50)));
      #(500.0);
      check_register(REG_COMMIT, 1);
      wait_frames(1);
      restart(s);

      // table write cut by a pixel reset; no stale bytes afterwards
      s.run = 0;
      commit_settings(s);
      wait_applied();
      q = {};
      for (int i = 0; i < 40; i++) q.push_back(8'(mix(900, i)));
      fork
        table_write('h4000 + 2 * 940, q, status, ACCEPT_NOT_READY);
      join_none
      #(real'(random_range(5, 30)) * RING_PERIOD + real'(random_range(0, 49)));
      pixel_reset_pulse(RESET_MIN);
      wait (!host.busy);
      q = {};
      for (int i = 0; i < 40; i++) q.push_back(8'(mix(901, i)));
      #(300.0);
      table_write('h4000 + 2 * 940, q, status, ACCEPT_DONE);
      for (int w = 0; w < 10; w++) table_read('h4000 + 2 * 940 + 4 * w, 4, values, status, ACCEPT_DONE);

      // table read cut by a pixel reset; once the whole packet has entered the node the
      // read may already be done
      for (int phase = 0; phase < 5; phase++) begin
        fork
          table_read('h7400 + 4 * phase, 4, values, status,
                     phase < 4 ? ACCEPT_NOT_READY : ACCEPT_NOT_READY | ACCEPT_DONE);
        join_none
        #(real'(phase * 2 + 1) * RING_PERIOD + real'(random_range(0, 49)));
        pixel_reset_pulse(RESET_MIN);
        wait (!host.busy);
        #(300.0);
        table_read('h7400 + 4 * phase, 4, values, status, ACCEPT_DONE);
      end

      // snapshot crossing: the ring keeps a whole copy
      s.run = 1;
      restart(s);
      for (int trial = 0; trial < 3; trial++) begin
        snapshot_t earlier = model.ring_snapshot;
        wait_frame_start();
        #(real'(random_range(0, 12)) * pix_period);
        pixel_reset_pulse(RESET_MIN);
        snapshot_due = 0;
        #(300.0);
        raw_packet(0, 1, REG_FRAME_COUNT, '{8'h00, 8'h00, 8'h00, 8'h00}, values, status);
        if (status != STATUS_DONE) error("status read after a pixel reset not done");
        if (values.size() == 8) begin
          logic [15:0] count = {values[4], values[3]};
          logic [15:0] gain = {values[6], values[5]};
          if (!(count == earlier.frame_count && gain == earlier.frame_gain) &&
              !(count == model.snapshot.frame_count && gain == model.snapshot.frame_gain))
            error($sformatf("snapshot after a pixel reset is neither the last nor the new one: %0d %0d",
                            count, gain));
          if (count == model.snapshot.frame_count) model.snapshot_crossed();
        end
        restart(s);
        wait_frames(1);
        check_snapshot();
      end

      // A table write sent wholly inside a pixel reset gets not ready and writes nothing,
      // neither during the reset nor after it. The packet is sent raw so that the model
      // keeps the old contents.
      for (int trial = 0; trial < 3; trial++) begin
        byte_queue back;
        int address = 'h7000 + 4 * (20 + 4 * trial);
        q = {};
        for (int i = 0; i < 4 + 4 * trial; i++) q.push_back(8'(mix(950 + trial, i)));
        wait_quiet(8000.0);
        pixel_reset_assert();
        #(real'(2 + trial) * RING_PERIOD + real'(random_range(0, 49)));
        raw_packet(1, 1, address, q, back, status);
        if (status != STATUS_NOT_READY)
          error($sformatf("table write inside a pixel reset: status %s, expected not ready",
                          status_name(status)));
        #(real'(trial) * 1000.0 + 100.0);
        pixel_reset_release();
        #(300.0);
        for (int w = 0; w <= trial; w++)
          table_read(address + 4 * w, 4, values, status, ACCEPT_DONE);
        #(2000.0);
        for (int w = 0; w <= trial; w++)
          table_read(address + 4 * w, 4, values, status, ACCEPT_DONE);
      end
      restart(s);
      wait_frames(1);
      check_snapshot();
    endtask

    // both resets, from a random start and in mid-traffic
    task test_resets();
      settings_t s = small_raster();
      settings_t idle;
      byte_queue values;
      logic [7:0] status;
      s.run = 1;
      s.guard_enable = 1;
      s.budget = gain_scaled(600_000_000);
      idle = s;
      idle.run = 0;

      // the run starts from random state; only the minimum reset is relied on
      power_up(RESET_MIN);
      check_register(REG_ID, 1);
      check_register(REG_COMMIT, 1);
      check_register(REG_FRAME_COUNT, 9);
      start_video(64, 18, 48, 120, 1300, PATTERN_PATCHES, 1023);
      load_tables(1023);
      write_settings(idle);
      wait_quiet(2000.0);
      commit();
      wait_applied();
      commit_settings(s);
      wait_applied();
      wait_frames(1);
      check_snapshot();

      // both together in mid-traffic, minimum length, access at once
      for (int trial = 0; trial < 2; trial++) begin
        wait_line_end();
        wait (video_in_line);
        #(real'(video_pairs - 8) * pix_period);
        @(negedge ring_clk);
        ring_rst_n = 0;
        model.ring_reset();
        fork
          pixel_reset_pulse(RESET_MIN + real'(random_range(0, 30)));
        join_none
        #(RESET_MIN);
        @(negedge ring_clk);
        ring_rst_n = 1;
        reg_read(REG_ID, 1, values, ACCEPT_DONE, 1);
        wait (pix_rst_n);
        #(300.0);
        check_register(REG_COMMIT, 1);
        check_register(REG_H_ACTIVE, 6);
        check_register(REG_FRAME_COUNT, 9);
        table_read('h7000 + 4 * trial, 4, values, status, ACCEPT_DONE);
        wait_frames(1);
        restart(s);
        wait_frames(1);
        check_snapshot();
      end

      // first accesses after each reset, with the video stopped so that no line meets a
      // release
      video_stop = 1;
      wait (!video_running);
      check_release_edges(0);
      check_release_edges(1);
      start_video(64, 18, 48, 120, 1300, PATTERN_PATCHES, 1023);
      restart(s);
      wait_frames(1);
      check_snapshot();
    endtask

    // power-up order: tables with RUN low and no video, then RUN
    task test_powerup();
      settings_t s = small_raster();
      settings_t idle;
      byte_queue values;
      logic [7:0] status;
      s.run = 1;
      s.guard_enable = 1;
      s.budget = gain_scaled(600_000_000);
      s.dither = 1;
      idle = s;
      idle.run = 0;
      power_up(RESET_MIN);
      check_register(REG_ID, 1);
      check_register(REG_COMMIT, 1);
      load_tables(1023);
      table_read('h4000 + 4 * 100, 4, values, status, ACCEPT_DONE);
      table_read('h7800 + 4 * 200, 4, values, status, ACCEPT_DONE);
      write_settings(idle);
      commit();
      check_register(REG_COMMIT, 1);
      if (!model.commit_pending) error("testbench: commit not pending before video");
      start_video(64, 18, 48, 120, 1300, PATTERN_PATCHES, 1023);
      wait_applied();
      check_snapshot();
      commit_settings(s);
      wait_applied();
      check_snapshot();
      wait_frames(2);
      check_snapshot();
    endtask

    // commits against frame start, staging while pending, snapshot consistency
    task test_commit();
      settings_t s = small_raster();
      byte_queue values;
      logic [7:0] status;
      s.run = 1;
      s.guard_enable = 1;
      s.budget = gain_scaled(600_000_000);
      bring_up(s, 1023);

      // staging writes while a commit is pending
      s.dither = 1;
      commit_settings(s);
      check_register(REG_COMMIT, 1);
      reg_write_byte(REG_ZONE_SCALE, 8'h55, ACCEPT_RETRY);
      reg_write_byte(REG_GUARD_STEP, 8'h03, ACCEPT_RETRY);
      commit(ACCEPT_RETRY);
      check_register(REG_ZONE_SCALE, 2);
      check_register(REG_GUARD_STEP, 1);
      wait_applied();
      reg_write_byte(REG_GUARD_STEP, 8'h04);

      // commits timed around frame start
      for (int trial = 0; trial < 4; trial++) begin
        realtime at;
        s.dither = !s.dither;
        s.budget = gain_scaled(500_000_000 + 40_000_000 * trial);
        s.guard_step = step_scaled(3 + trial % 2);
        wait_quiet(4000.0);
        write_settings(s);
        wait_frame_end();
        at = next_frame_start_time - real'(random_range(100, 900)) - 0.3;
        #(at - $realtime);
        commit();
        wait_frame_start();
        wait (alternative == null);
        #(1500.0);
        if (model.commit_pending) begin
          wait_frame_start();
          #(1500.0);
        end
        check_register(REG_COMMIT, 1);
        check_snapshot();
      end

      // a status read across frame start sees one snapshot
      for (int trial = 0; trial < 4; trial++) begin
        snapshot_t earlier;
        byte_queue q;
        wait_frame_end();
        earlier = model.ring_snapshot;
        #(next_frame_start_time - $realtime - real'(random_range(2, 12)) * RING_PERIOD);
        reg_read(REG_FRAME_COUNT, 9, values, ACCEPT_DONE);
        if (values.size() == 9) begin
          logic [15:0] count = {values[1], values[0]};
          logic [15:0] gain = {values[3], values[2]};
          if (!(count == earlier.frame_count && gain == earlier.frame_gain) &&
              !(count == model.snapshot.frame_count && gain == model.snapshot.frame_gain))
            error($sformatf("status read across frame start mixes snapshots: count %0d gain %0d",
                            count, gain));
        end
        #(2000.0);
      end

      // zone and band sums of the last frame, read in the window
      video_back = clocks_for(30000.0);
      wait_frame_start();
      wait_frame_end();
      #(CONTROLLER_LENGTH * pix_period + 300.0);
      for (int z = 0; z < 6; z++) begin
        int bank = model.write_bank;
        table_read('h6000 + 4 * (256 * bank + random_range(0, 143)), 4, values, status, ACCEPT_DONE);
      end
      table_read('h6800 + 4 * (256 * model.write_bank + 1), 4, values, status, ACCEPT_DONE);
      video_back = 1300;
      wait_frames(1);

      // staging every setting without a commit changes nothing, over several frames and
      // controller runs, until the old values are staged again
      begin
        settings_t staged = s;
        staged.run = 0;
        staged.dither = !s.dither;
        staged.h_active = 62;
        staged.v_active = 17;
        staged.apl_scale = 16'h0000;
        staged.apl_shift = 0;
        staged.zone_scale = 16'hFFFF;
        staged.ir_scale = 16'h0001;
        staged.budget = gain_scaled(100_000_000);
        staged.guard_enable = 0;
        staged.guard_step = step_scaled(6);
        staged.guard_floor = 2;
        wait_quiet(8000.0);
        write_settings(staged);
        check_register(REG_COMMIT, 1);
        check_register(REG_CONTROL, 1);
        wait_frames(3);
        check_snapshot();
        wait_quiet(8000.0);
        write_settings(s);
        wait_frames(1);
        check_snapshot();
      end
    endtask

    // Reads the zone sums of zone row 8 and one other zone, and every band sum, of the frame
    // just ended, in the window after its controller run. Words the model does not know are
    // read unchecked.
    task check_last_sums();
      byte_queue values;
      logic [7:0] status;
      int bank = model.write_bank;
      for (int c = 0; c < ZONE_COLUMNS; c++)
        table_read('h6000 + 4 * (256 * bank + 128 + c), 4, values, status, ACCEPT_DONE);
      table_read('h6000 + 4 * (256 * bank + random_range(0, 127)), 4, values, status, ACCEPT_DONE);
      for (int b = 0; b < (model.active.v_active + 7) >> 3; b++)
        table_read('h6800 + 4 * (256 * bank + b), 4, values, status, ACCEPT_DONE);
    endtask

    // rows shorter than H_ACTIVE, in the frame and at its end
    task test_short_rows();
      settings_t s = small_raster();
      settings_t cut;
      logic [7:0] status;
      s.run = 1;
      s.dither = 1;
      s.guard_enable = 1;
      s.budget = gain_scaled(600_000_000);
      bring_up(s, 1023);
      video_back = clocks_for(50000.0);

      // The last row ends after one pair, at a zone edge, one pair short and anywhere, with
      // short rows inside the frame from the fourth frame on. The frame ends at the last
      // pair, so the window opens 1,024 clocks later and the sums are written.
      for (int trial = 0; trial < 6; trial++) begin
        int word = random_range(0, 255);
        video_cut_pairs = trial == 0 ? 1 : trial == 1 ? 32 : trial == 2 ? 63 : random_range(2, 62);
        video_short_pairs = trial < 3 ? 0 : random_range(1, 63);
        wait_frame_start();
        wait_frame_end();
        #((CONTROLLER_LENGTH + 20) * pix_period + 300.0);
        table_write('h7000 + 4 * word, word_bytes(code_word(word, 0)), status, ACCEPT_DONE);
        check_last_sums();
        if (trial % 2 == 1) check_snapshot();
      end
      video_cut_pairs = 0;
      video_short_pairs = 0;
      wait_frames(2);
      check_snapshot();

      // A zone with no pair in the frame counts as zero: with V_ACTIVE 17 the last zone row
      // is the cut row 16 alone, so zone columns 8 to 15 of it get nothing.
      note("zone columns 8 to 15 of zone row 8 without pairs");
      cut = s;
      cut.v_active = 17;
      commit_settings(cut);
      wait_applied();
      video_cut_row = 16;
      video_cut_pairs = 30;
      wait_frame_start();
      wait_frame_end();
      #((CONTROLLER_LENGTH + 20) * pix_period + 300.0);
      check_last_sums();
      wait_frames(1);
      check_snapshot();
      wait_frames(1);
      check_snapshot();

      // The first row of each zone row short and the second full, so the second row brings
      // the first pairs of the frame to the zones past the cut.
      note("first row of every other zone row short");
      video_cut_row = -1;
      video_cut_pairs = 0;
      commit_settings(s);
      wait_applied();
      video_short_phase = 0;
      video_short_pairs = 21;
      wait_frame_start();
      wait_frame_end();
      #((CONTROLLER_LENGTH + 20) * pix_period + 300.0);
      check_last_sums();
      wait_frames(1);
      check_snapshot();
      wait_frames(1);
    endtask

    // short run for unknown control outputs after reset
    task test_xcheck();
      settings_t s = small_raster();
      power_up(RESET_MIN);
      check_register(REG_ID, 1);
      start_video(64, 18, 48, 120, 1100, PATTERN_RANDOM, 1023);
      wait_frames(2);
      #(2000.0);
    endtask

    // between the tests of one run: both resets, a new model, the source as at time zero
    task start_over();
      video_stop = 1;
      wait (!video_running);
      @(negedge ring_clk);
      ring_reset_assert();
      pixel_reset_assert();
      #(RESET_MIN);
      model = new();
      alternative = null;
      snapshot_due = 0;
      commit_window_end = 0;
      last_window = 1;
      measure = 0;
      test_mode = 0;
      host.idle_gap = 1;
      video_pattern = PATTERN_RANDOM;
      video_code_min = 0;
      video_short_pairs = 0;
      video_short_phase = 1;
      video_cut_row = -1;
      video_cut_pairs = 0;
    endtask

    // ------------------------------------------------------------------
    // frame starts close behind the last pair of a frame

    function int power_current(int code);
      return int'(40000.0 * ((real'(code) / 1023.0) ** 2.2) + 0.5);
    endfunction

    task load_word_list(int address, logic [31:0] words [$]);
      byte_queue q;
      logic [7:0] status;
      for (int i = 0; i < words.size(); i++) begin
        q = {q, word_bytes(words[i])};
        if (q.size() >= 256 || i == words.size() - 1) begin
          int first = address + 4 * (i + 1) - q.size();
          table_write(first, q, status);
          if (status != STATUS_DONE) error($sformatf("table load at %04h: %s", first,
                                                     status_name(status)));
          q = {};
        end
      end
    endtask

    // Current tables on a power law with a peak of 40,000 for the codes 768 to 1023 alone,
    // a straight code curve, flat limit and compensation curves, and gain set A as the
    // controller would write it from those curves.
    task load_steep_tables();
      logic [31:0] words [$];
      for (int color = 0; color < 4; color++) begin
        words = {};
        for (int w = 384; w < 512; w++)
          words.push_back({16'(power_current(2 * w + 1)), 16'(power_current(2 * w))});
        load_word_list('h4000 + 'h800 * color + 4 * 384, words);
      end
      words = {};
      for (int w = 0; w < 256; w++) words.push_back({16'd128, 16'(128 * w)});
      load_word_list('h7000, words);
      words = {};
      for (int w = 0; w < 256; w++) words.push_back(w < 128 ? 32'd12000 : 32'd15000);
      load_word_list('h7400, words);
      words = {};
      for (int item = 0; item < 207; item++)
        words.push_back(item < 135 ? 32'd15000 : {16'd12000, 16'd12000});
      load_word_list('h7800, words);
    endtask

    // Bright random video over these tables keeps the running load far above the ramp, so the
    // guard steps down at every pair and stands at its floor by the end of each row.
    function settings_t steep_settings();
      settings_t s = small_raster();
      s.run = 1;
      s.guard_enable = 1;
      s.guard_step = 6;
      s.guard_floor = 40;
      s.budget = 32'h2000_0000;
      return s;
    endfunction

    task steep_bring_up(settings_t s);
      settings_t idle = s;
      idle.run = 0;
      power_up(RESET_MIN);
      check_register(REG_ID, 1);
      video_code_min = 768;
      start_video(s.h_active, s.v_active, 48, 120, 1300, PATTERN_RANDOM, 1023);
      load_steep_tables();
      write_settings(idle);
      wait_quiet(2000.0);
      commit();
      wait_applied();
      commit_settings(s);
      wait_applied();
    endtask

    // Gives the next frame `rows` lines and starts the frame after it `gap` clocks after its
    // last pair, then returns at its start. The frames after it are full, with `back` clocks
    // of vertical blanking. Called after the start of the frame before.
    task cut_next_frame(int rows, int gap, input int back = 1300);
      int full_rows = video_rows;
      video_rows = rows;
      video_back = gap;
      wait_frame_start();
      video_rows = full_rows;
      video_back = back;
    endtask

    // Zone row 0, which the first row of a frame feeds, and every band, of the frame just
    // ended, read in the window after its controller run
    task check_first_sums();
      byte_queue values;
      logic [7:0] status;
      int bank = model.write_bank;
      for (int c = 0; c < ZONE_COLUMNS; c++)
        table_read('h6000 + 4 * (256 * bank + c), 4, values, status, ACCEPT_DONE);
      for (int b = 0; b < (model.active.v_active + 7) >> 3; b++)
        table_read('h6800 + 4 * (256 * bank + b), 4, values, status, ACCEPT_DONE);
    endtask

    // A frame start 1 to 5 clocks after the last pair of a frame, with that pair and the ones
    // ahead of it still in stages 2 to 11. The frame before is cut short after row 9 or is
    // full (the 1,100 clocks after its frame end are not kept). Those pairs leave with their
    // own frame's guard gain, the lowest gain of their frame counts them, and the guard of the
    // next frame starts from zero at the frame gain. With the guard off, the sums of the next
    // frame hold its own pairs alone.
    task test_early_frame_start_guard();
      settings_t s = steep_settings();
      steep_bring_up(s);

      for (int trial = 0; trial < 9; trial++) begin
        int rows = trial < 5 ? 10 : 18;
        int gap = trial < 5 ? trial + 1 : trial - 4;
        cut_next_frame(rows, gap);
        note($sformatf("frame of %0d rows, next frame start in clock %0d after its last pair", rows,
                       gap));
        wait_frame_start();
        #(1500.0);
        check_register(REG_MIN_GAIN, 2);
      end
      check_snapshot();
      if (model.guard_floor_holds == 0) error("testbench: the guard never reached its floor");

      s.guard_enable = 0;
      commit_settings(s);
      wait_applied();
      for (int trial = 0; trial < 2; trial++) begin
        int rows = trial == 0 ? 10 : 18;
        cut_next_frame(rows, 1, clocks_for(40000.0));
        note($sformatf("guard off: frame of %0d rows, next frame start in clock 1 after its last pair",
                       rows));
        wait_frame_start();
        video_back = 1300;
        wait_frame_end();
        #((CONTROLLER_LENGTH + 20) * pix_period + 300.0);
        check_first_sums();
      end
      wait_frames(1);
      check_snapshot();
    endtask

    // Commits of RUN and DITHER written in mid-frame and applied by a frame start 1 to 8 clocks
    // after the frame's last pair, the frame full or cut short after row 11. The pairs still in
    // the pipeline keep the settings of their own frame. Each frame of the list carries the
    // commit that the next one applies.
    task test_early_frame_start_settings();
      settings_t s = steep_settings();
      int rows [$];
      int gaps [$];
      bit runs [$];
      string change;
      s.guard_enable = 0;
      steep_bring_up(s);

      // RUN off and on, then DITHER on and off, after a cut frame; then at each gap after a
      // full frame RUN off, RUN on and DITHER changed
      for (int k = 0; k < 4; k++) begin
        rows.push_back(12);
        gaps.push_back(4);
        runs.push_back(k < 2);
      end
      for (int gap = 1; gap <= 8; gap++) begin
        for (int k = 0; k < 3; k++) begin
          rows.push_back(18);
          gaps.push_back(gap);
          runs.push_back(k < 2);
        end
      end

      cut_next_frame(rows[0], gaps[0]);
      foreach (rows[t]) begin
        if (t + 1 < rows.size()) begin
          video_rows = rows[t + 1];
          video_back = gaps[t + 1];
        end else begin
          video_rows = 18;
          video_back = 1300;
        end
        #(real'(random_range(200, 600)) * pix_period);
        if (runs[t]) begin
          s.run = !s.run;
          change = $sformatf("RUN %0d", s.run);
        end else begin
          s.dither = !s.dither;
          change = $sformatf("DITHER %0d", s.dither);
        end
        note($sformatf("%s committed in a frame of %0d rows, next frame start in clock %0d after its last pair",
                       change, rows[t], gaps[t]));
        reg_write_byte(REG_CONTROL, {6'd0, s.dither, s.run});
        commit();
        wait_frame_start();
      end
      #(1500.0);
      check_register(REG_COMMIT, 1);
      check_register(REG_CONTROL, 1);
      wait_frames(1);
      check_snapshot();
    endtask

    // ------------------------------------------------------------------
    // table writes behind a frame start that applies RUN low

    typedef struct packed {
      int rows;
      int last_pairs;
      int gap;
      int phase;
      int lead;
    } run_low_trial;

    realtime clock_period;
    realtime ring_rise;

    // point below unity, so that few outputs clamp
    function logic [31:0] random_code_word(int index);
      int point = int'(mix(1600, index) % 32768);
      int slope = int'(mix(1601, index) % 8193) - 4096;
      return {16'(slope), 16'(point)};
    endfunction

    // Current tables as load_steep_tables, a code curve of random words, a limit curve of 16,000
    // at even points and 6,000 at odd points and a flat compensation curve of 15,000. Gain set A
    // has what the controller makes of zone sums one limit point apart: zone gains of 16,000 and
    // 6,000 in alternate columns, so that every pair reads another code-curve word than the pair
    // before it.
    task load_uneven_tables();
      logic [31:0] words [$];
      for (int color = 0; color < 4; color++) begin
        words = {};
        for (int w = 384; w < 512; w++)
          words.push_back({16'(power_current(2 * w + 1)), 16'(power_current(2 * w))});
        load_word_list('h4000 + 'h800 * color + 4 * 384, words);
      end
      words = {};
      for (int w = 0; w < 256; w++) words.push_back(random_code_word(w));
      load_word_list('h7000, words);
      words = {};
      for (int w = 0; w < 256; w++)
        words.push_back(w >= 128 ? 32'd15000 : w % 2 == 0 ? 32'd16000 : 32'd6000);
      load_word_list('h7400, words);
      words = {};
      for (int item = 0; item < 207; item++)
        words.push_back(item < 135 ? 32'd15000 : {16'd6000, 16'd16000});
      load_word_list('h7800, words);
    endtask

    // The simulator rounds each half period to the time precision, so the period is measured.
    task measure_clocks();
      realtime start;
      @(posedge pix_clk);
      start = $realtime;
      repeat (1000) @(posedge pix_clk);
      clock_period = ($realtime - start) / 1000.0;
      @(posedge ring_clk);
      ring_rise = $realtime;
    endtask

    function realtime ring_offset(realtime t);
      realtime since = t - ring_rise;
      return since - RING_PERIOD * $floor(since / RING_PERIOD);
    endfunction

    function realtime phase_offset(int phase);
      return ring_offset(ring_rise + 3.0 + real'(phase) * clock_period);
    endfunction

    // Clocks from a frame's vs rise to the next, full rows ahead of the last. The next vs rise
    // comes `back` clocks after the last pair.
    function int frame_clocks(int rows, int last_pairs, int back);
      return video_front + (rows - 1) * (video_pairs + video_hblank) + last_pairs + back - 1;
    endfunction

    function int trial_clocks(run_low_trial trial);
      return frame_clocks(trial.rows, trial.last_pairs, trial.gap);
    endfunction

    // Back porch, from `shortest` up, of a frame whose vs rise is driven at `start` after which
    // `clocks` clocks come ahead of the back porch. It puts the frame start `after` clocks past
    // the next one at `offset` ns after a rising edge of ring_clk: each clock of porch moves that
    // edge by a pixel clock, and 40 of them reach every offset to within 1 ns.
    function int phased_back(realtime start, int clocks, int after, int shortest, realtime offset);
      int best = shortest;
      realtime best_error = RING_PERIOD;
      for (int back = shortest; back < shortest + 40; back++) begin
        realtime sample = start + (real'(clocks + back + after) + 0.5) * clock_period;
        realtime error = ring_offset(sample - offset);
        if (error > RING_PERIOD / 2.0) error = RING_PERIOD - error;
        if (error < best_error) begin
          best = back;
          best_error = error;
        end
      end
      return best;
    endfunction

    // RUN low applied by a frame start 1 to 6 clocks after the last pair of a frame with RUN
    // high, while a table write packet of 64 bytes rewrites code-curve words 88 to 103 with
    // their own bytes. The frame is cut after row 11 of 49 or 64 pairs, or is full with 49 pairs
    // in its last row, and every pair of it must leave with its own code-curve words. The frame
    // after has RUN low and four rows, and its back porch places the next frame start at one of
    // five phases of ring_clk a pixel clock apart, so that over the five some byte reaches the
    // pixel side in each clock after the frame start. Gain set A stays in use, because no
    // controller run completes until the end.
    task test_table_write_behind_run_low();
      settings_t s = small_raster();
      settings_t idle;
      run_low_trial trials [$];
      int short_rows = 4;
      int short_back = 150;
      byte_queue packet;
      byte_queue values;
      logic [7:0] status;
      realtime start;
      int retries = 0;
      s.run = 1;
      s.zone_scale = 16'hFFFF;
      s.budget = 32'h8000_0000;
      idle = s;
      idle.run = 0;

      power_up(RESET_MIN);
      check_register(REG_ID, 1);
      video_code_min = 768;
      start_video(s.h_active, s.v_active, 48, 120, 1300, PATTERN_RANDOM, 1023);
      load_uneven_tables();
      write_settings(idle);
      wait_quiet(2000.0);
      commit();
      wait_applied();
      measure_clocks();
      for (int w = 88; w < 104; w++) packet = {packet, word_bytes(random_code_word(w))};

      // Packets 33 clocks ahead of the frame start have bytes refused ahead of it, and those 25
      // clocks ahead may have. Packets 5 clocks ahead come after the window has opened.
      for (int gap = 1; gap <= 6; gap++)
        for (int phase = 0; phase < 5; phase++)
          trials.push_back('{12, 49, gap, phase, phase % 2 == 0 ? 33 : 25});
      for (int gap = 1; gap <= 6; gap++) begin
        for (int k = 0; k < 2; k++)
          trials.push_back('{18, 49, gap, (gap + 2 * k) % 5, k == 1 ? 33 : 25});
        trials.push_back('{12, 64, gap, gap % 5, 25});
      end
      trials.push_back('{12, 49, 1, 0, 5});
      trials.push_back('{18, 49, 3, 0, 5});

      // RUN high from a short frame, whose back porch sets the first phase
      write_settings(s);
      wait_frame_start();
      start = $realtime;
      #(2000.0);
      commit();
      video_rows = short_rows;
      start += real'(frame_clocks(s.v_active, s.h_active, 1300)) * clock_period;
      video_back = phased_back(start, frame_clocks(short_rows, s.h_active, 0),
                               trial_clocks(trials[0]), short_back, phase_offset(trials[0].phase));
      wait_frame_start();
      video_rows = trials[0].rows;
      video_cut_pairs = trials[0].last_pairs;
      video_back = trials[0].gap;
      #(1500.0);
      if (model.commit_pending || !model.active.run) error("testbench: RUN high was not applied");
      wait_frame_start();

      foreach (trials[t]) begin
        run_low_trial trial = trials[t];
        realtime frame_start;
        realtime entry;
        int accept;
        int mark = frames_begun;
        start = $realtime;
        frame_start = start + (real'(trial_clocks(trial)) + 0.5) * clock_period;
        note($sformatf("RUN low in clock %0d after pair %0d of row %0d, packet %0d clocks ahead, phase %0d",
                       trial.gap, trial.last_pairs - 1, trial.rows - 1, trial.lead, trial.phase));

        // the frame after, with RUN low
        video_rows = short_rows;
        video_cut_pairs = 0;
        video_back = short_back;
        if (t + 1 < trials.size())
          video_back = phased_back(start + real'(trial_clocks(trial)) * clock_period,
                                   frame_clocks(short_rows, s.h_active, 0),
                                   trial_clocks(trials[t + 1]), short_back,
                                   phase_offset(trials[t + 1].phase));

        #(real'(random_range(500, 700)) * pix_period);
        reg_write_byte(REG_CONTROL, 8'h00);
        commit();

        // The first data byte enters the FIFO at the fifth ring_clk edge after the header's and
        // crosses in up to 3 clocks, and the window opens at most 9 clocks after the frame start.
        if ($realtime > frame_start - real'(trial.lead + 2) * clock_period - RING_PERIOD)
          error("testbench: the commit of RUN low ended too late for the packet");
        else #(frame_start - real'(trial.lead) * clock_period - RING_PERIOD / 2.0 - $realtime);
        @(negedge ring_clk);
        entry = $realtime + 5.5 * RING_PERIOD;
        accept = ACCEPT_DONE | ACCEPT_RETRY;
        if (entry + 6.0 * clock_period < frame_start) accept = ACCEPT_RETRY;
        if (entry > frame_start + 12.0 * clock_period) accept = ACCEPT_DONE;
        if (frames_begun != mark || !model.commit_pending)
          error("testbench: RUN low was not pending when the packet started");
        table_write('h7160, packet, status, accept, 1);
        if (status == STATUS_RETRY) retries++;
        if (frames_begun != mark + 1 || model.active.run)
          error("testbench: the packet did not end in the frame with RUN low");
        if (last_frame_start_time < frame_start - 1.0 || last_frame_start_time > frame_start + 1.0)
          error($sformatf("testbench: frame start at %0.3f ns, planned at %0.3f ns",
                          last_frame_start_time, frame_start));

        // the next trial's frame, or a full frame with a long blanking after the last
        if (t + 1 < trials.size()) begin
          video_rows = trials[t + 1].rows;
          video_cut_pairs = trials[t + 1].last_pairs;
          video_back = trials[t + 1].gap;
        end else begin
          video_rows = s.v_active;
          video_back = clocks_for(30000.0);
        end
        table_read('h7160 + 4 * random_range(0, 15), 4, values, status, ACCEPT_DONE);
        reg_write_byte(REG_CONTROL, 8'h01);
        commit();
        wait_frame_start();
      end
      note($sformatf("%0d of %0d packets got retry", retries, trials.size()));

      // the packet's words, read back in the window after a controller run
      wait_frame_end();
      #((CONTROLLER_LENGTH + 20) * pix_period + 300.0);
      for (int w = 0; w < 16; w++) table_read('h7160 + 4 * w, 4, values, status, ACCEPT_DONE);
      video_back = 1300;
      wait_frames(1);
      check_snapshot();
    endtask

    // ------------------------------------------------------------------
    // short packets ahead of a table read

    // A packet for this node shorter than five bytes passes unchanged and does nothing, so a
    // table read one to four idle clocks behind it is served. The first is the one that
    // matters: a read header and a code-curve address, which start a table read in a packet
    // of five bytes. The short write's address is read back after the sweep.
    task test_short_packet_before_table_read();
      byte_queue shorts [$];
      string names [$];
      byte_queue values;
      logic [7:0] status;
      power_up(RESET_MIN);
      check_register(REG_ID, 1);
      load_words('h7000, 0, 256, 4, 0);

      // packets ahead of the read
      shorts.push_back('{8'h10, 8'h73, 8'hFF, 8'h00});
      names.push_back("read header, code-curve address and a byte");
      shorts.push_back('{8'h10, 8'h70, 8'h04, 8'h00});
      names.push_back("read header, another code-curve address and a zero byte");
      shorts.push_back('{8'h18, 8'h70, 8'h00, 8'h5A});
      names.push_back("write header, code-curve address and a byte");
      shorts.push_back('{8'h10, 8'h00, 8'(REG_CONTROL), 8'h00});
      names.push_back("read header, register address and a byte");
      shorts.push_back('{8'h10, 8'h70, 8'h08});
      names.push_back("header and address");
      shorts.push_back('{8'h10});
      names.push_back("header alone");
      shorts.push_back('{8'h20, 8'h70, 8'h04, 8'h00, 8'h00});
      names.push_back("read for node 2");

      for (int gap = 1; gap <= 4; gap++) begin
        foreach (shorts[k]) begin
          byte_queue first = shorts[k];
          byte_queue second;
          byte_queue first_back;
          byte_queue second_back;
          bit complete;
          int address = 'h7004 + 4 * (8 * gap + k);
          if (k == 0) first[3] = 8'(mix(1400, gap));
          second = '{8'h10, 8'(address >> 8), 8'(address), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};

          wait (!op_busy);
          op_busy = 1;
          host.transfer_pair(first, second, gap, first_back, second_back, complete);
          op_busy = 0;

          if (!complete) begin
            error("short packet and table read: bytes lost on the ring");
          end else if (second_back[7] !== STATUS_DONE) begin
            error($sformatf("table read %0d idle clocks behind a short packet (%s): status %s, expected done",
                            gap, names[k], status_name(second_back[7])));
          end else begin
            for (int i = 0; i < 4; i++) begin
              byte unsigned value;
              byte unsigned other;
              int allowed;
              model.expect_byte(address + i, value, other, allowed);
              if (allowed == 1 && second_back[3 + i] !== value)
                error($sformatf("table byte %04h reads %02h behind a short packet (%s), expected %02h",
                                address + i, second_back[3 + i], names[k], value));
            end
          end
        end
      end
      table_read('h7000, 4, values, status, ACCEPT_DONE);
      table_read('h73FC, 4, values, status, ACCEPT_DONE);
    endtask

    // ------------------------------------------------------------------
    // ring reset against the table FIFO

    // A ring reset alone, 0.1, 0.2 or 0.5 ns before a pix_clk edge or anywhere in the clock,
    // after two table writes that left both FIFO pointers at 5. Nothing is written from the
    // reset, so code-curve byte 0 keeps the last byte that got done.
    task test_ring_reset_after_table_writes();
      realtime offsets [4] = '{0.1, 0.2, 0.5, 0.0};
      byte_queue values;
      logic [7:0] status;
      power_up(RESET_MIN);
      check_register(REG_ID, 1);
      for (int trial = 0; trial < 8; trial++) begin
        realtime offset = offsets[trial % 4];
        logic [31:0] word = mix(1500, trial);
        logic [7:0] last = ~word[7:0];
        if (offset == 0.0) offset = real'(random_range(1, 1200)) / 100.0;
        table_write('h7000, word_bytes(word), status, ACCEPT_DONE);
        table_write('h7000, '{last}, status, ACCEPT_DONE);
        #(300.0);
        @(posedge pix_clk);
        #(pix_period - offset);
        ring_rst_n = 0;
        model.ring_reset();
        #(RESET_MIN);
        ring_reset_release();
        #(300.0);
        table_read('h7000, 4, values, status, ACCEPT_DONE);
      end
    endtask

  endclass

  // ------------------------------------------------------------------
  // main

  initial begin
    realtime watchdog_ns;
    bench tests;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) << 20) ^ longint'(seed);
    if (rng_state == 0) rng_state = 1;
    errors = 0;
    finished = 0;
    pix_rst_n = 0;
    ring_rst_n = 0;
    vin_de = 0;
    vin_hs = 0;
    vin_vs = 0;
    vin_data = '0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    pix_cycle = 0;
    pix_live = 0;
    pix_reset_since_edge = 0;
    pix_reset_seen = 0;
    ring_reset_seen = 0;
    first_latency = -1;
    pairs_in = 0;
    pairs_out = 0;
    measure = 0;
    measure_pairs_in = 0;
    measure_pairs_out = 0;
    last_window = 1;
    window_change_time = 0;
    window_changes = 0;
    pixel_reset_changes = 0;
    pixel_reset_change_time = 0;
    last_frame_start_time = 0;
    frame_starts = 0;
    snapshot_due = 0;
    commit_window_end = 0;
    unknown_reports = 0;
    band_read_retries = 0;
    alternative = null;
    alternative_done = 0;
    video_stop = 1;
    video_running = 0;
    video_in_line = 0;
    frames_begun = 0;
    frames_ended = 0;
    lines_ended = 0;
    video_pattern = PATTERN_RANDOM;
    video_code_min = 0;
    video_code_max = 1023;
    video_pairs = 64;
    video_next_pairs = 64;
    video_short_pairs = 0;
    video_short_phase = 1;
    video_cut_row = -1;
    video_cut_pairs = 0;
    frame_short_pairs = 0;
    frame_short_phase = 1;
    frame_cut_row = -1;
    frame_cut_pairs = 0;
    video_rows = 18;
    frame_rows = 18;
    video_hblank = 48;
    video_front = 120;
    video_back = 1300;
    next_frame_start_time = 0;
    next_frame_end_time = 0;
    foreach (control_history[i]) control_history[i] = '0;
    model = new();
    tests = new();
    $display("test %s seed %0d pix_clk %0.3f ns ring phase %0.2f ns", test_name, seed, pix_period,
             ring_phase);

    watchdog_ns = 6.0e6;
    fork
      video_loop();
      begin
        #(watchdog_ns);
        error("watchdog: the test did not finish");
        finish_run();
      end
    join_none

    case (test_name)
      "workload": tests.test_workload();
      "guard": begin
        tests.test_guard();
        tests.start_over();
        tests.test_early_frame_start_guard();
      end
      "window": begin
        tests.test_window();
        tests.start_over();
        tests.test_table_write_behind_run_low();
      end
      "controller": tests.test_controller();
      "raster": begin
        tests.test_raster();
        tests.start_over();
        tests.test_short_packet_before_table_read();
      end
      "reset_ring": begin
        tests.test_reset_ring();
        tests.start_over();
        tests.test_ring_reset_after_table_writes();
      end
      "reset_pixel": tests.test_reset_pixel();
      "resets": tests.test_resets();
      "powerup": tests.test_powerup();
      "commit": begin
        tests.test_commit();
        tests.start_over();
        tests.test_early_frame_start_settings();
      end
      "xcheck": tests.test_xcheck();
      "short_rows": tests.test_short_rows();
      "early_frame_start_guard": tests.test_early_frame_start_guard();
      "early_frame_start_settings": tests.test_early_frame_start_settings();
      "short_packet_before_table_read": tests.test_short_packet_before_table_read();
      "ring_reset_after_table_writes": tests.test_ring_reset_after_table_writes();
      "table_write_behind_run_low": tests.test_table_write_behind_run_low();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    #(200.0);
    errors += host.errors;
    if (first_latency >= 0) $display("FIGURE latency_clocks %0d", first_latency);
    $display("pairs in %0d out %0d, frames %0d, controller runs %0d, overruns %0d, ring packets %0d",
             pairs_in, pairs_out, frame_starts, model.completions, model.overruns, host.packets);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
