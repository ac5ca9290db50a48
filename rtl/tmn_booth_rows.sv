// Radix-4 Booth partial products of a data word and a signed coefficient, given as
// its digits from tmn_booth_encode
module tmn_booth_rows #(
  parameter int COEF_WIDTH = 16,
  parameter int DATA_WIDTH = 24,
  parameter bit DATA_SIGNED = 1'b0,
  parameter int WIDTH = 42
) (
  input  logic [(COEF_WIDTH+1)/2-1:0][2:0]         digits,
  input  logic [DATA_WIDTH-1:0]                    data,
  output logic [(COEF_WIDTH+1)/2:0][WIDTH-1:0]     rows
);

  localparam int DIGITS = (COEF_WIDTH + 1) / 2;
  localparam int SPAN = DATA_SIGNED ? DATA_WIDTH + 1 : DATA_WIDTH + 2;

  // Every row is kept positive by inverting its sign bit, and the sum of the
  // removed sign weights comes back as one constant in the last row.
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (SPAN - 1 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = sign_correction();

  logic [SPAN-1:0]   single;
  logic [SPAN-1:0]   double;
  logic [WIDTH-1:0]  negatives;

  assign single = DATA_SIGNED ? SPAN'($signed(data)) : SPAN'(data);
  assign double = {single[SPAN-2:0], 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic            negative;
    logic            one;
    logic            two;
    logic [SPAN-1:0] magnitude;
    logic [SPAN-1:0] flipped;

    assign negative = digits[digit][2];
    assign two = digits[digit][1];
    assign one = digits[digit][0];
    assign magnitude = ({SPAN{one}} & single) | ({SPAN{two}} & double);
    assign flipped = magnitude ^ {SPAN{negative}};
    assign rows[digit] = WIDTH'({~flipped[SPAN-1], flipped[SPAN-2:0]}) << (2 * digit);
    assign negatives[2*digit] = negative;

    if (digit < DIGITS - 1) begin : g_gap
      assign negatives[2*digit+1] = 1'b0;
    end
  end

  assign negatives[WIDTH-1:2*DIGITS-1] = '0;
  assign rows[DIGITS] = CORRECTION | negatives;

endmodule
