// Radix-4 Booth partial products of a signed multiplicand and an unsigned multiplier
//
// The multiplier is zero extended, so the top digit is never negative. The
// increment of a negated row k goes into the empty low bits of row k+1, which
// gives one row per digit and no separate correction row.
module dmap_llr_booth #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 8,
  parameter int WIDTH = 20,
  parameter int DIGITS = B_WIDTH / 2 + 1
) (
  input  logic signed [A_WIDTH-1:0] multiplicand,
  input  logic [B_WIDTH-1:0] multiplier,
  output logic [DIGITS-1:0][WIDTH-1:0] rows
);

  logic [2*DIGITS:0] window;
  logic [WIDTH-1:0] single;
  logic [WIDTH-1:0] double;
  logic [DIGITS-1:0] increment;

  assign window = {(2 * DIGITS)'(multiplier), 1'b0};
  assign single = WIDTH'(multiplicand);
  assign double = WIDTH'(multiplicand) << 1;
  assign increment[0] = 1'b0;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
    logic [2:0] code;
    logic one;
    logic two;
    logic [WIDTH-1:0] magnitude;

    assign code = window[2*digit+:3];
    assign one = code[1] ^ code[0];
    assign two = (code == 3'b011) || (code == 3'b100);
    assign magnitude = ({WIDTH{one}} & single) | ({WIDTH{two}} & double);
    assign rows[digit] = ((magnitude ^ {WIDTH{code[2]}}) << (2 * digit))
                       | (WIDTH'(increment[digit]) << ((digit == 0) ? 0 : 2 * digit - 2));

    if (digit + 1 < DIGITS) begin : gen_increment
      assign increment[digit+1] = code[2];
    end
  end

endmodule
