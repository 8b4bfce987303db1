// Ring host and ring pass-through checker
`timescale 1ns/1ps
module ring_host (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  localparam int NODE_DELAY = 8;
  localparam int HISTORY = 8192;
  localparam int OUR_NODE = 1;

  longint     cycle;
  logic [8:0] sent [HISTORY];
  logic [8:0] seen [HISTORY];
  bit         reset_low [HISTORY];
  int         position [HISTORY];
  logic [7:0] header [HISTORY];
  bit         reset_since_edge;
  bit         busy;
  bit         check_enable;
  int         errors;
  int         packets;
  int         idle_gap;

  initial begin
    cycle = 0;
    busy = 0;
    check_enable = 0;
    errors = 0;
    packets = 0;
    idle_gap = 1;
    reset_since_edge = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    foreach (sent[i]) begin
      sent[i] = '0;
      seen[i] = '0;
      reset_low[i] = 1;
      position[i] = 0;
      header[i] = 0;
    end
  end

  always @(negedge ring_rst_n) reset_since_edge = 1;

  function automatic int slot(longint c);
    return int'(c % HISTORY);
  endfunction

  // sample both sides at every edge
  always @(posedge ring_clk) begin
    int s;
    int p;
    cycle++;
    s = slot(cycle);
    p = slot(cycle - 1);
    sent[s] = {ring_in_valid, ring_in_data};
    seen[s] = {ring_out_valid, ring_out_data};
    reset_low[s] = reset_since_edge || !ring_rst_n;
    reset_since_edge = 0;
    if (ring_in_valid) begin
      position[s] = sent[p][8] ? position[p] + 1 : 0;
      header[s] = sent[p][8] ? header[p] : ring_in_data;
    end else begin
      position[s] = -1;
    end
    if (check_enable && cycle > NODE_DELAY + 1) check_pass_through(cycle - NODE_DELAY);
  end

  // A byte entered at edge c leaves at edge c + 8 unchanged, unless the node fills it in.
  function automatic void check_pass_through(longint c);
    int s = slot(c);
    int o = slot(c + NODE_DELAY);
    bit lost = 0;
    bit replaced;
    bit last;
    bit ours;
    for (longint k = c; k <= c + NODE_DELAY; k++)
      if (reset_low[slot(k)]) lost = 1;
    if (lost) begin
      if (reset_low[o] && seen[o][8] !== 1'b0) begin
        errors++;
        $display("ERROR ring: ring_out_valid %b during ring reset at cycle %0d", seen[o][8],
                 c + NODE_DELAY);
      end
      return;
    end
    if (seen[o][8] !== sent[s][8]) begin
      errors++;
      $display("ERROR ring: ring_out_valid %b at cycle %0d, input valid was %b", seen[o][8],
               c + NODE_DELAY, sent[s][8]);
      return;
    end
    if (!sent[s][8]) return;
    last = !sent[slot(c + 1)][8];
    ours = header[s][7:4] == OUR_NODE;
    replaced = ours && position[s] >= 3 && (position[s] >= 4 || !last) && (!header[s][3] || last);
    if (!replaced && seen[o][7:0] !== sent[s][7:0]) begin
      errors++;
      $display("ERROR ring: byte %0d of a packet left as %02h, entered as %02h (cycle %0d)",
               position[s], seen[o][7:0], sent[s][7:0], c + NODE_DELAY);
    end
  endfunction

  // Sends one packet and returns what came back; complete is low when a byte was lost.
  task automatic transfer(input logic [7:0] packet [$], output logic [7:0] back [$],
                          output bit complete);
    longint first;
    while (busy) @(negedge ring_clk);
    busy = 1;
    repeat (idle_gap) @(negedge ring_clk);
    first = cycle + 1;
    foreach (packet[i]) begin
      ring_in_valid = 1;
      ring_in_data = packet[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = $urandom;
    packets++;
    while (cycle < first + packet.size() - 1 + NODE_DELAY) @(posedge ring_clk);
    #1;
    back = {};
    complete = 1;
    for (int i = 0; i < packet.size(); i++) begin
      logic [8:0] b = seen[slot(first + i + NODE_DELAY)];
      if (b[8] !== 1'b1) complete = 0;
      back.push_back(b[7:0]);
    end
    busy = 0;
  endtask

  // Sends two packets with gap idle clocks between them and returns both as they came back.
  task automatic transfer_pair(input logic [7:0] first_packet [$],
                               input logic [7:0] second_packet [$], input int gap,
                               output logic [7:0] first_back [$],
                               output logic [7:0] second_back [$], output bit complete);
    longint first_start;
    longint second_start;
    while (busy) @(negedge ring_clk);
    busy = 1;
    repeat (idle_gap) @(negedge ring_clk);

    first_start = cycle + 1;
    foreach (first_packet[i]) begin
      ring_in_valid = 1;
      ring_in_data = first_packet[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = $urandom;
    repeat (gap) @(negedge ring_clk);

    second_start = cycle + 1;
    foreach (second_packet[i]) begin
      ring_in_valid = 1;
      ring_in_data = second_packet[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = $urandom;
    packets += 2;
    while (cycle < second_start + second_packet.size() - 1 + NODE_DELAY) @(posedge ring_clk);
    #1;

    first_back = {};
    second_back = {};
    complete = 1;
    for (int i = 0; i < first_packet.size(); i++) begin
      logic [8:0] b = seen[slot(first_start + i + NODE_DELAY)];
      if (b[8] !== 1'b1) complete = 0;
      first_back.push_back(b[7:0]);
    end
    for (int i = 0; i < second_packet.size(); i++) begin
      logic [8:0] b = seen[slot(second_start + i + NODE_DELAY)];
      if (b[8] !== 1'b1) complete = 0;
      second_back.push_back(b[7:0]);
    end
    busy = 0;
  endtask

  // Sends a packet that starts at the very next edge, for accesses right after a reset.
  task automatic transfer_now(input logic [7:0] packet [$], output logic [7:0] back [$],
                              output bit complete);
    int saved = idle_gap;
    idle_gap = 0;
    transfer(packet, back, complete);
    idle_gap = saved;
  endtask

endmodule
