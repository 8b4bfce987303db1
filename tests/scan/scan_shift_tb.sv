// Scan shift through every chain of the netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 40.0;
  localparam int TAIL = 256;

  logic        pix_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        vout_de;
  logic        vout_hs;
  logic        vout_vs;
  logic [79:0] vout_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift mode: resets released, functional inputs quiet
  morlaix dut (
    .pix_clk        (pix_clk),
    .pix_rst_n      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .vin_de         (1'b0),
    .vin_hs         (1'b0),
    .vin_vs         (1'b0),
    .vin_data       (80'd0),
    .vout_de        (vout_de),
    .vout_hs        (vout_hs),
    .vout_vs        (vout_vs),
    .vout_data      (vout_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2.0) pix_clk = ~pix_clk;
  always #(PERIOD / 2.0) ring_clk = ~ring_clk;

  int length [CHAINS];
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    int longest;
    int passed;
    int failed;

    // chain lengths from the flow's stitching report
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan: no length for chain %0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      first_wrong[chain] = -1;
    end

    // Inputs change and outputs are read at the falling edge, half a period clear of the
    // rising edge on which the chains shift.
    for (int cycle = 0; cycle < longest + TAIL; cycle++) begin
      @(negedge pix_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
          end
        end
        sent[chain].push_back(1'($urandom()));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // verdict by chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && compared[chain] >= TAIL) begin
        $display("chain %2d: %3d flops, %0d bits intact", chain, length[chain], compared[chain]);
        passed++;
      end else begin
        $error("chain %2d: %3d flops, %0d of %0d bits wrong, first at shift %0d", chain, length[chain],
               wrong[chain], compared[chain], first_wrong[chain]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
