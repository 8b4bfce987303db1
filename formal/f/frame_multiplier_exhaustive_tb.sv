// Every pair of operands of a booth_multiplier of A_WIDTH by B_WIDTH bits against *
module frame_multiplier_exhaustive_tb;

  parameter int A_WIDTH = 8;
  parameter int B_WIDTH = 8;

  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic [A_WIDTH-1:0] a;
  logic [B_WIDTH-1:0] b;
  logic [WIDTH-1:0]   product;

  booth_multiplier #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH)
  ) dut (
    .a       (a),
    .b       (b),
    .product (product)
  );

  longint unsigned cases;
  longint unsigned failures;

  initial begin
    cases = 0;
    failures = 0;
    for (longint unsigned value = 0; value < (64'd1 << WIDTH); value++) begin
      {b, a} = WIDTH'(value);
      #1;
      cases++;
      if (product !== WIDTH'(a) * WIDTH'(b)) begin
        failures++;
        if (failures <= 5) begin
          $display("booth_multiplier %0dx%0d: %h * %h gave %h", A_WIDTH, B_WIDTH, a, b, product);
        end
      end
    end
    $display("booth_multiplier %0dx%0d: %0d cases", A_WIDTH, B_WIDTH, cases);
    $display("%0d passed, %0d failed", cases - failures, failures);
    if (failures != 0 || cases != (64'd1 << WIDTH)) begin
      $error("booth_multiplier %0dx%0d differs from *", A_WIDTH, B_WIDTH);
    end
    $finish;
  end

endmodule
