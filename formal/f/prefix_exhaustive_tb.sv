// Every augend, addend and carry in of a prefix_adder of WIDTH bits against +
module prefix_exhaustive_tb;

  parameter int WIDTH = 8;

  logic [WIDTH-1:0] augend;
  logic [WIDTH-1:0] addend;
  logic             carry_in;
  logic [WIDTH-1:0] sum;
  logic             carry_out;

  prefix_adder #(
    .WIDTH (WIDTH)
  ) dut (
    .augend    (augend),
    .addend    (addend),
    .carry_in  (carry_in),
    .sum       (sum),
    .carry_out (carry_out)
  );

  longint unsigned cases;
  longint unsigned failures;

  initial begin
    cases = 0;
    failures = 0;
    for (longint unsigned value = 0; value < (64'd1 << (2 * WIDTH + 1)); value++) begin
      {carry_in, addend, augend} = (2*WIDTH+1)'(value);
      #1;
      cases++;
      if ({carry_out, sum} !== (WIDTH+1)'(augend) + (WIDTH+1)'(addend) + (WIDTH+1)'(carry_in)) begin
        failures++;
        if (failures <= 5) begin
          $display("prefix_adder %0d bits: %h + %h + %b gave %b %h", WIDTH, augend, addend, carry_in, carry_out, sum);
        end
      end
    end
    $display("prefix_adder %0d bits: %0d cases", WIDTH, cases);
    $display("%0d passed, %0d failed", cases - failures, failures);
    if (failures != 0 || cases != (64'd1 << (2 * WIDTH + 1))) begin
      $error("prefix_adder %0d bits differs from +", WIDTH);
    end
    $finish;
  end

endmodule
