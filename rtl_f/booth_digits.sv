// Radix-4 Booth digits of an unsigned value. Digit j is -2 v[2j+1] + v[2j] + v[2j-1], with v[-1]
// and the bits above the value taken as 0, so the value is the sum of digit j times 4^j. Each digit
// comes as three bits: one, two and negative. The top digit is never negative.
module booth_digits #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH/2:0] one,
  output logic [WIDTH/2:0] two,
  output logic [WIDTH/2:0] negative
);

  localparam int DIGITS = WIDTH / 2 + 1;

  logic [2*DIGITS:0] padded;

  assign padded = (2*DIGITS+1)'({value, 1'b0});

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] bits;

    assign bits = padded[2*digit +: 3];
    assign one[digit] = bits[1] ^ bits[0];
    assign two[digit] = (bits == 3'b011) | (bits == 3'b100);
    assign negative[digit] = bits[2];
  end

endmodule
