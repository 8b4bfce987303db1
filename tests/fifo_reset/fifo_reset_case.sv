// Skew cases of the FIFO reset, and the table FIFO, port and read under one case
`timescale 1ns/1ps
package fifo_reset_skew;

  localparam realtime SKEW = 0.3;

  // Flop groups of the FIFO reset, one instance pin each in the SDF file. Flops of one module
  // share its pin, so the write pointer group also holds drained_last and refusal_seen, and the
  // read pointer group the refusal counter.
  localparam int READ_POINTER = 0;
  localparam int WRITE_SYNC = 1;
  localparam int COMMAND = 2;
  localparam int WAIT_FLAG = 3;
  localparam int WRITE_POINTER = 4;
  localparam int READ_SYNC = 5;
  localparam int REFUSAL_SYNC = 6;
  localparam int PIX_READY = 7;
  localparam int GROUPS = 8;

  localparam string GROUP_NAMES [GROUPS] = '{
    "read pointer", "write-pointer sync", "tbl_valid", "read_wait",
    "write pointer, drained_last", "read-pointer sync", "refusal sync", "pix_ready"
  };

  // Case 0 has no skew. Case 2g+1 takes the reset at group g first and at the other groups of
  // its side SKEW later; case 2g+2 takes it at group g SKEW after the others.
  localparam int CASES = 1 + 2 * GROUPS;

  function automatic bit pixel_side(int group);
    return group <= WAIT_FLAG;
  endfunction

  function automatic int skewed_group(int case_index);
    return (case_index - 1) / 2;
  endfunction

  function automatic bit early(int case_index);
    return case_index % 2 == 1;
  endfunction

  function automatic realtime group_delay(int case_index, int group);
    int skewed;
    if (case_index == 0) return 0.0;
    skewed = skewed_group(case_index);
    if (pixel_side(group) != pixel_side(skewed)) return 0.0;
    if (early(case_index)) return (group == skewed) ? 0.0 : SKEW;
    return (group == skewed) ? SKEW : 0.0;
  endfunction

  function automatic string case_name(int case_index);
    if (case_index == 0) return "no skew";
    return {GROUP_NAMES[skewed_group(case_index)], early(case_index) ? " early" : " late"};
  endfunction

endpackage

module fifo_reset_case
  import morlaix_pkg::*;
  import fifo_reset_skew::*;
#(
  parameter int CASE_INDEX = 0
) (
  input  logic        pix_clk,
  input  logic        ring_clk,
  input  logic        pix_rst_pin_n,
  input  logic        ring_rst_pin_n,

  // ring side, as the packet engine drives it
  input  logic        push,
  input  logic [13:0] push_addr,
  input  logic [7:0]  push_data,
  input  logic        read_attempt,
  input  logic [11:0] read_start_word,

  // trial control
  input  logic        trial_clear,
  input  logic        hold_pops,
  input  logic        packet_start,
  input  logic        status_take,
  input  logic        status_watch,
  input  logic        command_watch
);

  logic test_mode;
  logic scan_en;
  logic table_window;

  assign test_mode = 1'b0;
  assign scan_en = 1'b0;
  assign table_window = 1'b1;

  // resets as the ring node takes them
  logic fifo_rst_async_n;
  logic pix_rst_n;
  logic ring_rst_n;
  logic pix_ready;
  logic ring_fifo_rst_n;
  logic pix_fifo_rst_n;

  assign fifo_rst_async_n = pix_rst_pin_n & ring_rst_pin_n;

  reset_sync u_pix_rst_sync (
    .clk         (pix_clk),
    .async_rst_n (pix_rst_pin_n),
    .test_mode   (test_mode),
    .rst_n       (pix_rst_n)
  );

  reset_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_pin_n),
    .test_mode   (test_mode),
    .rst_n       (ring_rst_n)
  );

  reset_sync u_sync_pix_reset (
    .clk         (ring_clk),
    .async_rst_n (pix_rst_pin_n),
    .test_mode   (test_mode),
    .rst_n       (pix_ready)
  );

  reset_sync u_sync_fifo_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (fifo_rst_async_n),
    .test_mode   (test_mode),
    .rst_n       (ring_fifo_rst_n)
  );

  reset_sync u_sync_fifo_pix_reset (
    .clk         (pix_clk),
    .async_rst_n (fifo_rst_async_n),
    .test_mode   (test_mode),
    .rst_n       (pix_fifo_rst_n)
  );

  // FIFO
  logic        full;
  logic        settled;
  logic        refusal;
  logic        pop;
  logic        refuse;
  logic        not_empty;
  logic [13:0] entry_addr;
  logic [7:0]  entry_data;

  ring_table_fifo u_table_fifo (.*);

  // table read
  logic        read_start;
  logic        read_busy;
  logic        read_word_ok;
  logic [31:0] read_data;
  logic        read_issue;
  logic        read_closed;
  logic        read_pending;
  logic        read_wait;
  logic [11:0] read_word;
  logic        tbl_rvalid;
  logic [31:0] tbl_rdata;

  assign read_start = read_attempt & ~read_busy & pix_ready;

  ring_table_read u_table_read (
    .scan_en        (scan_en),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pix_ready      (pix_ready),
    .attempt        (read_attempt),
    .start          (read_start),
    .start_word     (read_start_word),
    .busy           (read_busy),
    .word_ok        (read_word_ok),
    .word           (read_data),
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .pix_fifo_rst_n (pix_fifo_rst_n),
    .issue          (read_issue),
    .closed         (read_closed),
    .tbl_rvalid     (tbl_rvalid),
    .tbl_rdata      (tbl_rdata),
    .read_pending   (read_pending),
    .read_wait      (read_wait),
    .read_word      (read_word)
  );

  // table port; hold_pops shows it an empty FIFO, so that entries stay queued
  logic        tbl_valid;
  logic        tbl_write;
  logic [13:0] tbl_addr;
  logic [7:0]  tbl_wdata;

  ring_table_port u_table_port (
    .clk            (pix_clk),
    .scan_en        (scan_en),
    .table_window   (table_window),
    .pix_fifo_rst_n (pix_fifo_rst_n),
    .fifo_not_empty (not_empty & ~hold_pops),
    .fifo_addr      (entry_addr),
    .fifo_data      (entry_data),
    .fifo_pop       (pop),
    .fifo_refuse    (refuse),
    .read_pending   (read_pending),
    .read_wait      (read_wait),
    .read_word      (read_word),
    .read_issue     (read_issue),
    .read_closed    (read_closed),
    .tbl_valid      (tbl_valid),
    .tbl_write      (tbl_write),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata)
  );

  // Code-curve words 0 to 3 (table addresses 0x3000 to 0x300F). The memories sample a command
  // on the rising edge of pix_clk and return a read two clocks later, as current_est does.
  logic [7:0]  table_bytes [16];
  logic [31:0] read_stage;
  logic [1:0]  read_return;

  always @(posedge pix_clk) begin
    if (tbl_valid === 1'b1 && tbl_addr[13:4] == 10'h300) begin
      if (tbl_write === 1'b1) begin
        table_bytes[tbl_addr[3:0]] <= tbl_wdata;
      end else begin
        read_stage <= {table_bytes[{tbl_addr[3:2], 2'd3}], table_bytes[{tbl_addr[3:2], 2'd2}],
                       table_bytes[{tbl_addr[3:2], 2'd1}], table_bytes[{tbl_addr[3:2], 2'd0}]};
      end
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      read_return <= 2'b00;
    end else begin
      read_return <= {read_return[0], tbl_valid & ~tbl_write};
    end
  end

  assign tbl_rvalid = read_return[1];
  assign tbl_rdata = tbl_rvalid ? read_stage : '0;

  // Packet result as the packet engine forms it: "not ready" if pix_ready was low at an edge
  // of the packet or is low now, else "retry" if the FIFO has not settled or refused an entry.
  logic       pix_reset_seen;
  logic       refusal_seen;
  logic [7:0] status_now;

  always_comb begin
    if (pix_reset_seen | ~pix_ready) begin
      status_now = STATUS_NOT_READY;
    end else if (~settled | refusal_seen | refusal) begin
      status_now = STATUS_RETRY;
    end else begin
      status_now = STATUS_DONE;
    end
  end

  always @(posedge ring_clk) begin
    if (packet_start) begin
      pix_reset_seen <= ~pix_ready;
      refusal_seen <= refusal;
    end else begin
      pix_reset_seen <= pix_reset_seen | ~pix_ready;
      refusal_seen <= refusal_seen | refusal;
    end
  end

  function automatic string status_name(logic [7:0] code);
    case (code)
      STATUS_DONE:      return "done";
      STATUS_RETRY:     return "retry";
      STATUS_NOT_READY: return "not ready";
      default:          return $sformatf("%h", code);
    endcase
  endfunction

  // monitors; every one samples before the edge, as a flop would
  string   statuses;
  int      done_edges;
  string   first_done;
  int      commands;
  string   first_command;
  realtime arrival [GROUPS];

  always @(posedge ring_clk) begin
    if (status_take) begin
      statuses = (statuses == "") ? status_name(status_now) : {statuses, ", ", status_name(status_now)};
    end
    if (status_watch && status_now == STATUS_DONE) begin
      if (done_edges == 0) begin
        first_done = $sformatf("at %0.3f ns (pix_ready %b, settled %b)", $realtime, pix_ready, settled);
      end
      done_edges++;
    end
  end

  always @(posedge pix_clk) begin
    if (command_watch && tbl_valid !== 1'b0) begin
      if (commands == 0) begin
        first_command = $sformatf("at %0.3f ns: tbl_valid %b tbl_write %b tbl_addr %h tbl_wdata %h",
                                  $realtime, tbl_valid, tbl_write, tbl_addr, tbl_wdata);
      end
      commands++;
    end
  end

  always @(negedge u_table_fifo.pix_fifo_rst_n) arrival[READ_POINTER] = $realtime;
  always @(negedge u_table_fifo.u_sync_write_pointer.rst_n) arrival[WRITE_SYNC] = $realtime;
  always @(negedge u_table_port.pix_fifo_rst_n) arrival[COMMAND] = $realtime;
  always @(negedge u_table_read.pix_fifo_rst_n) arrival[WAIT_FLAG] = $realtime;
  always @(negedge u_table_fifo.ring_fifo_rst_n) arrival[WRITE_POINTER] = $realtime;
  always @(negedge u_table_fifo.u_sync_read_pointer.rst_n) arrival[READ_SYNC] = $realtime;
  always @(negedge u_table_fifo.u_sync_refusal.rst_n) arrival[REFUSAL_SYNC] = $realtime;
  always @(negedge pix_ready) arrival[PIX_READY] = $realtime;

  always @(negedge trial_clear) begin
    foreach (table_bytes[i]) table_bytes[i] = 8'h00;
    statuses = "";
    done_edges = 0;
    commands = 0;
    foreach (arrival[i]) arrival[i] = -1.0;
  end

  function automatic string table_text();
    string text;
    text = "";
    foreach (table_bytes[i]) begin
      text = {text, (i == 0) ? "" : (i % 4 == 0) ? " | " : " ", $sformatf("%h", table_bytes[i])};
    end
    return text;
  endfunction

  // What a trial found wrong in this case, or an empty string. A ring reset alone does not
  // reach pix_ready, so its arrival is checked after a pixel reset only.
  function automatic string problems(bit pixel_reset, realtime pin_fall, logic [7:0] expected_table [16],
                                     string expected_statuses, bit read_back, logic [31:0] expected_word);
    string found [$];
    string text;

    for (int group = 0; group < GROUPS; group++) begin
      realtime expected;
      if (group == PIX_READY && !pixel_reset) continue;
      expected = pin_fall + group_delay(CASE_INDEX, group);
      if (arrival[group] < 0.0) begin
        found.push_back($sformatf("the reset never reached %s", GROUP_NAMES[group]));
      end else if (arrival[group] - expected > 0.001 || expected - arrival[group] > 0.001) begin
        found.push_back($sformatf("the reset reached %s %0.3f ns after the pin, not %0.3f", GROUP_NAMES[group],
                                  arrival[group] - pin_fall, expected - pin_fall));
      end
    end

    if (commands != 0) begin
      found.push_back($sformatf("%0d table command%s from the reset on, the first %s", commands,
                                (commands == 1) ? "" : "s", first_command));
    end
    if (done_edges != 0) begin
      found.push_back($sformatf("\"done\" at %0d ring edge%s with the packet's bytes dropped, the first %s",
                                done_edges, (done_edges == 1) ? "" : "s", first_done));
    end
    if (statuses != expected_statuses) begin
      found.push_back($sformatf("packets answered \"%s\" where \"%s\" was expected", statuses, expected_statuses));
    end
    foreach (table_bytes[i]) begin
      if (table_bytes[i] !== expected_table[i]) begin
        found.push_back($sformatf("words 0 to 3 hold %s", table_text()));
        break;
      end
    end
    if (read_back) begin
      if (read_word_ok !== 1'b1 || read_data !== expected_word) begin
        found.push_back($sformatf("the read after the reset gave word_ok %b, word %h", read_word_ok, read_data));
      end
      if (read_wait !== 1'b0 || read_busy !== 1'b0) begin
        found.push_back($sformatf("read_wait %b and busy %b after the read", read_wait, read_busy));
      end
    end

    text = "";
    foreach (found[i]) text = (i == 0) ? found[i] : {text, "; ", found[i]};
    return text;
  endfunction

endmodule
