// Ring reads of the band memory against the scaler's gain-set fetches
`timescale 1ns/1ps
module table_read_tb;

  import morlaix_pkg::*;
  import morlaix_model::*;

  localparam realtime RING_PERIOD = 50.0;
  localparam int MAX_PRINTED = 40;

  // raster and video timing
  localparam int PAIRS = 64;
  localparam int ROWS = 18;
  localparam int CUT_ROWS = 10;
  localparam int HBLANK = 48;
  localparam int FRONT = 120;
  localparam int BACK = 4000;
  localparam int CODE_MAX = 63;

  // A frame with fewer than V_ACTIVE rows has no frame end, so no blanking rule holds back the
  // next frame start. Here it comes in the 17th clock after the last pair, and the scaler's fetch
  // for the next row and its fetch for row 0 then hold port 1 of the band memory for 34 clocks
  // without a gap, longer than a ring read can wait for its word.
  localparam int CUT_GAP = 16;

  // read sweep
  localparam int TRIALS = 24;
  localparam realtime FIRST_LEAD = -150.0;
  localparam realtime LEAD_STEP = 15.0;
  localparam int MAX_TRIES = 6;

  typedef logic [7:0] byte_queue [$];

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

  int              seed;
  realtime         pix_period;
  realtime         ring_phase;
  longint unsigned rng_state;
  int              errors;
  bit              finished;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period)) pix_period = 12.019;
    pix_clk = 0;
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    int s;
    if (!$value$plusargs("seed=%d", s)) s = 1;
    ring_phase = 2.7 + real'((s * 6151) % 4000) / 100.0;
    ring_clk = 0;
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // random numbers and messages
  function automatic longint unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 64'(high - low + 1));
  endfunction

  function automatic int unsigned hash(int unsigned a, int unsigned b);
    longint unsigned x = {a, b} * 64'h9E37_79B9_7F4A_7C15;
    x ^= x >> 29;
    x *= 64'hBF58_476D_1CE4_E5B9;
    x ^= x >> 32;
    return x[31:0];
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= MAX_PRINTED) $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.1f ns: %s", $realtime, message);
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

  // model, clocked with what stage 1 samples
  morlaix_model model;
  int           pix_live;
  realtime      last_frame_start_time;
  realtime      snapshot_due;

  always @(posedge pix_clk) begin
    logic [79:0] expected;
    bit ok;
    if (!pix_rst_n) pix_live = 0;
    else if (pix_live < 3) pix_live++;
    if (pix_live >= 3) begin
      if (vin_vs && !model.vs_last) begin
        last_frame_start_time = $realtime;
        snapshot_due = $realtime + 1000.0;
      end
      expected = model.pixel_clock(vin_de, vin_vs, vin_data, ok);
      if (model.check_unknown) begin
        model.check_unknown = 0;
        error($sformatf("testbench: the frame controller used %s, which is not known",
                        model.unknown_note));
      end
    end
    if (snapshot_due != 0 && $realtime >= snapshot_due) begin
      model.snapshot_crossed();
      snapshot_due = 0;
    end
  end

  // video source
  bit      video_on;
  int      video_rows;
  int      frame_rows;
  int      frames_begun;
  realtime line_end_time;
  realtime next_frame_time;

  task automatic video_clock(bit de, bit hs, bit vs, logic [79:0] data);
    @(negedge pix_clk);
    vin_de = de;
    vin_hs = hs;
    vin_vs = vs;
    vin_data = data;
  endtask

  function automatic logic [79:0] video_pair();
    logic [79:0] data;
    for (int k = 0; k < 8; k++) data[10 * k +: 10] = 10'(random_range(0, CODE_MAX));
    return data;
  endfunction

  function automatic logic [79:0] blank_data();
    return 80'({next_random(), next_random()});
  endfunction

  // vs rise, front porch, lines, then the back porch, or only CUT_GAP clocks after a cut frame
  task automatic video_frame();
    int rows = video_rows;
    int tail = rows < ROWS ? CUT_GAP : BACK;
    int last_fall = FRONT + rows * PAIRS + (rows - 1) * HBLANK;
    video_clock(0, 0, 1, blank_data());
    frame_rows = rows;
    line_end_time = $realtime + real'(last_fall) * pix_period;
    next_frame_time = $realtime + real'(last_fall + tail) * pix_period;
    frames_begun++;
    for (int i = 1; i < FRONT; i++) video_clock(0, 0, i < 6, blank_data());
    for (int row = 0; row < rows; row++) begin
      int gap = row == rows - 1 ? tail : HBLANK;
      for (int p = 0; p < PAIRS; p++) video_clock(1, 0, 0, video_pair());
      for (int i = 0; i < gap; i++) video_clock(0, i >= 4 && i < 12, 0, blank_data());
    end
  endtask

  task automatic video_loop();
    forever begin
      if (video_on) video_frame();
      else video_clock(0, 0, 0, '0);
    end
  endtask

  // ring packets
  task automatic send(bit write, int address, byte_queue data, int count,
                      output logic [7:0] status, output byte_queue values);
    byte_queue packet;
    byte_queue back;
    bit complete;
    packet = '{{4'd1, write, 3'b000}, 8'(address >> 8), 8'(address)};
    for (int i = 0; i < count; i++) packet.push_back(write ? data[i] : 8'h00);
    packet.push_back(8'h00);
    host.transfer(packet, back, complete);
    values = {};
    status = 8'h00;
    if (!complete) begin
      error($sformatf("packet at %04h: bytes lost on the ring", address));
      return;
    end
    for (int i = 0; i < count; i++) values.push_back(back[3 + i]);
    status = back[count + 3];
  endtask

  task automatic register_write(int address, byte_queue data);
    logic [7:0] due;
    logic [7:0] status;
    byte_queue values;
    due = model.register_packet_status(1, address, data.size());
    if (address <= REG_COMMIT && address + data.size() > REG_COMMIT && due == STATUS_DONE)
      model.commit_begin();
    send(1, address, data, data.size(), status, values);
    if (status !== due)
      error($sformatf("register write at %02h: status %s, expected %s", address,
                      status_name(status), status_name(due)));
    model.register_packet_write(address, data, status);
  endtask

  task automatic register_read(int address, int count);
    logic [7:0] status;
    byte_queue values;
    byte_queue none;
    send(0, address, none, count, status, values);
    if (status !== STATUS_DONE) begin
      error($sformatf("register read at %02h: status %s", address, status_name(status)));
      return;
    end
    for (int i = 0; i < count; i++) begin
      bit ok;
      logic [7:0] value;
      value = model.register_byte(address + i, ok);
      if (ok && values[i] !== value)
        error($sformatf("register %02h reads %02h, expected %02h", address + i, values[i], value));
    end
  endtask

  task automatic table_write(int address, byte_queue data);
    logic [7:0] status;
    byte_queue values;
    send(1, address, data, data.size(), status, values);
    for (int i = 0; i < data.size(); i++) begin
      if (status === STATUS_DONE) model.write_byte(address + i, data[i]);
      else model.maybe_byte(address + i, data[i]);
    end
    if (status !== STATUS_DONE)
      error($sformatf("table write at %04h: status %s", address, status_name(status)));
  endtask

  // One word, checked against the model. A "retry" must carry zero data.
  task automatic table_read(int address, bit may_retry, string when, output logic [7:0] status);
    byte_queue values;
    byte_queue none;
    logic [31:0] word;
    logic [31:0] expected;
    bit known;
    send(0, address, none, 4, status, values);
    if (values.size() != 4) return;
    known = 1;
    for (int i = 0; i < 4; i++) begin
      byte unsigned value;
      byte unsigned other;
      int allowed;
      model.expect_byte(address + i, value, other, allowed);
      if (allowed != 1) known = 0;
      word[8 * i +: 8] = values[i];
      expected[8 * i +: 8] = value;
    end
    $display("read %04h %s: %s %08h, model %08h", address, when, status_name(status), word,
             expected);
    if (status === STATUS_RETRY && may_retry) begin
      if (word !== '0) error($sformatf("read %04h with status retry returned %08h", address, word));
    end else if (status !== STATUS_DONE) begin
      error($sformatf("read %04h: status %s, expected done", address, status_name(status)));
    end else if (!known) begin
      error($sformatf("testbench: the model does not know word %04h", address));
    end else if (word !== expected) begin
      error($sformatf("read %04h returned %08h, expected %08h", address, word, expected));
    end
  endtask

  // table contents
  function automatic logic [31:0] current_word(int color, int word);
    logic [31:0] result;
    for (int k = 0; k < 2; k++) begin
      int code = 2 * word + k;
      int value = code == 0 ? 0 : code * 1000 + int'(hash(color, code) % 1500);
      result[16 * k +: 16] = 16'(value);
    end
    return result;
  endfunction

  function automatic logic [31:0] curve_word(int word);
    int value = word < 128 ? 16383 - 90 * word : 16383 - 50 * (word - 128);
    return {16'h0, 16'(value - int'(hash(7, word) % 64))};
  endfunction

  function automatic logic [31:0] gain_a_word(int item);
    int low = 6000 + int'(hash(8, 2 * item) % 9000);
    int high = item < BANDS ? int'(hash(9, item) % 2001) - 1000 : 6000 + int'(hash(8, 2 * item + 1) % 9000);
    return {16'(high), 16'(low)};
  endfunction

  task automatic load(int base, int words, int kind);
    byte_queue data;
    for (int w = 0; w < words; w++) begin
      logic [31:0] word;
      case (kind)
        0, 1, 2, 3: word = current_word(kind, w);
        4: word = curve_word(w);
        default: word = gain_a_word(w);
      endcase
      for (int k = 0; k < 4; k++) data.push_back(word[8 * k +: 8]);
      if (data.size() == 256 || w == words - 1) begin
        table_write(base + 4 * (w + 1) - data.size(), data);
        data = {};
      end
    end
  endtask

  // settings and commits
  function automatic byte_queue field(longint value, int count);
    byte_queue q;
    for (int i = 0; i < count; i++) q.push_back(8'(value >> (8 * i)));
    return q;
  endfunction

  task automatic write_settings(bit run);
    register_write(REG_CONTROL, '{{7'd0, run}});
    register_write(REG_H_ACTIVE, {field(PAIRS, 2), field(ROWS, 2), field(4, 1), field(2, 1)});
    register_write(REG_APL_SCALE, {field('hFFFF, 2), field(1, 1)});
    register_write(REG_ZONE_SCALE, {field('hFFFF, 2), field('hFFFF, 2), field(0, 4)});
    register_write(REG_GUARD_ENABLE, '{8'h00, 8'h04, 8'h10, 8'h00});
  endtask

  // Commits land well away from a frame start, so the model knows which one applies them.
  task automatic wait_quiet(realtime span);
    while ($realtime - last_frame_start_time < 1500.0 || next_frame_time - $realtime < span)
      @(negedge ring_clk);
  endtask

  task automatic commit(bit run);
    wait_quiet(15000.0);
    write_settings(run);
    register_write(REG_COMMIT, '{8'h01});
    while (model.commit_pending) begin
      int mark = frames_begun;
      wait (frames_begun != mark);
      #(1500.0);
    end
    register_read(REG_COMMIT, 1);
  endtask

  task automatic wait_completion(int count);
    while (model.completions < count) #(1000.0);
  endtask

  // sequence
  task automatic power_up();
    pix_rst_n = 0;
    ring_rst_n = 0;
    #(300.0);
    @(negedge ring_clk);
    ring_rst_n = 1;
    #(real'(random_range(1, 40)));
    pix_rst_n = 1;
    model.pixel_release();
    repeat (4) @(negedge ring_clk);
    host.check_enable = 1;
  endtask

  task automatic run();
    logic [7:0] status;
    int words [$];
    int retried;

    // tables and settings with RUN low
    power_up();
    register_read(REG_ID, 1);
    video_rows = ROWS;
    video_on = 1;
    for (int table_index = 0; table_index < 4; table_index++)
      load('h4000 + 'h800 * table_index, (CODE_MAX >> 1) + 1, table_index);
    load('h7400, 256, 4);
    load('h7800, GAIN_ITEMS, 5);
    commit(0);

    // RUN high until the first completed run puts gain set B in use
    commit(1);
    wait_completion(1);
    if (!model.gain_set) error("testbench: gain set B is not in use after the first run");
    note("gain set B in use; reads in the window after the run");
    for (int b = 0; b < (ROWS + 7) >> 3; b++) begin
      int address = 'h6800 + 4 * (256 * model.write_bank + b);
      table_read(address, 0, "band sum", status);
    end
    for (int k = 0; k < 8; k++) begin
      int word = k < 4 ? 135 + random_range(0, 120) : 391 + random_range(0, 85);
      words.push_back(word);
      table_read('h6800 + 4 * word, 0, "gain set B", status);
    end

    // RUN low from the next frame start keeps set B in use and the window open, while the
    // scaler reads set B in every blanking
    commit(0);
    if (!model.gain_set) error("testbench: gain set B is not in use with RUN low");
    register_read(REG_STATUS, 1);
    video_rows = CUT_ROWS;
    note($sformatf("cut frames of %0d rows, frame start %0d clocks after the last line",
                   CUT_ROWS, CUT_GAP + 1));

    // One read a frame, its first data byte swept across the end of the last line. A read held
    // past its deadline gets retry and is sent again, and every done must carry the word.
    retried = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      int mark = frames_begun;
      int word = trial % 2 ? 391 + random_range(0, 85) : 135 + random_range(0, 120);
      int address = 'h6800 + 4 * word;
      int tries = 0;
      realtime lead = FIRST_LEAD + LEAD_STEP * real'(trial);
      realtime header;
      realtime offset;
      wait (frames_begun != mark);
      if (frame_rows != CUT_ROWS) error("testbench: the sweep met a full frame");

      // the host sends the header at the negedge after next
      #(line_end_time + lead - 5.0 * RING_PERIOD - $realtime);
      @(negedge ring_clk);
      header = $realtime + RING_PERIOD;
      status = STATUS_RETRY;
      offset = header + 3.5 * RING_PERIOD - line_end_time;
      while (status === STATUS_RETRY && tries < MAX_TRIES) begin
        string when = $sformatf("try %0d", tries + 1);
        if (tries == 0)
          when = $sformatf("with its first data byte at line end %s %0.0f ns",
                           offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
        table_read(address, 1, when, status);
        tries++;
      end
      if (tries > 1) retried++;
      if (status !== STATUS_DONE)
        error($sformatf("read %04h got retry %0d times running", address, tries));
    end
    note($sformatf("%0d of %0d reads across the fetches needed a repeat", retried, TRIALS));

    // the words read with RUN high, once more
    foreach (words[i]) table_read('h6800 + 4 * words[i], 1, "again", status);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 64'h6A09_E667_F3BC_C909 ^ (longint'(seed) << 24) ^ longint'(seed);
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
    pix_live = 0;
    last_frame_start_time = 0;
    snapshot_due = 0;
    video_on = 0;
    video_rows = ROWS;
    frame_rows = 0;
    frames_begun = 0;
    line_end_time = 0;
    next_frame_time = 0;
    model = new();
    $display("table_read_tb seed %0d pix_clk %0.3f ns ring phase %0.2f ns", seed, pix_period,
             ring_phase);
    fork
      video_loop();
      begin
        #(2.0e6);
        error("watchdog: the run did not finish");
        finish_run();
      end
    join_none
    run();
    finish_run();
  end

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    #(200.0);
    errors += host.errors;
    $display("frames %0d, controller runs %0d, ring packets %0d", frames_begun, model.completions,
             host.packets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
