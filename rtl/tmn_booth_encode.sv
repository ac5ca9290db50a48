// Radix-4 Booth digits of a signed coefficient, {negative, two, one} per digit. Units
// whose coefficient is static or known a stage early register these digits, so that
// the product stage starts from the selects themselves.
module tmn_booth_encode #(
  parameter int COEF_WIDTH = 16
) (
  input  logic [COEF_WIDTH-1:0]                coef,
  output logic [(COEF_WIDTH+1)/2-1:0][2:0]     digits
);

  localparam int DIGITS = (COEF_WIDTH + 1) / 2;

  logic [2*DIGITS:0] code;

  assign code = {{(2 * DIGITS - COEF_WIDTH){coef[COEF_WIDTH-1]}}, coef, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] triple;

    assign triple = code[2*digit+2:2*digit];
    assign digits[digit][2] = triple[2];
    assign digits[digit][1] = (triple == 3'b011) | (triple == 3'b100);
    assign digits[digit][0] = triple[1] ^ triple[0];
  end

endmodule
