// Luminance from the wall's luminance row and its log code. The three products
// and the rounding constant share one carry-save tree, cut after four levels
// (six rows) and again at two rows; the final add and the clamp to 0 and
// 2^25 - 1 follow, and the last stage takes the log code.
module tmn_luma (
  input  logic             clk,
  input  logic [2:0][25:0] color,
  // Booth digits of the luminance row
  input  logic [2:0][7:0][2:0] digits,
  output logic [11:0]      logcode
);

  localparam int WIDTH = 43;
  localparam int ROWS = 3 * 9 + 1;

  localparam int CUT = 6;

  // Products and the first four carry-save levels
  logic [2:0][8:0][WIDTH-1:0] products;
  logic [ROWS-1:0][WIDTH-1:0] addends;
  logic [CUT-1:0][WIDTH-1:0]  partial;
  logic [CUT-1:0][WIDTH-1:0]  partial_q;
  logic [1:0][WIDTH-1:0]      pair;
  logic [1:0][WIDTH-1:0]      pair_q;

  for (genvar column = 0; column < 3; column++) begin : g_column
    tmn_booth_rows #(
      .COEF_WIDTH  (16),
      .DATA_WIDTH  (26),
      .DATA_SIGNED (1'b1),
      .WIDTH       (WIDTH)
    ) u_rows (
      .digits (digits[column]),
      .data   (color[column]),
      .rows   (products[column])
    );
  end

  // Rows of equal weight from the three products meet in the first counters.
  for (genvar digit = 0; digit < 9; digit++) begin : g_digit
    for (genvar column = 0; column < 3; column++) begin : g_column
      assign addends[3*digit+column] = products[column][digit];
    end
  end

  assign addends[ROWS-1] = WIDTH'(4096);

  tmn_csa_tree #(
    .ROWS    (ROWS),
    .WIDTH   (WIDTH),
    .OUTPUTS (CUT)
  ) u_tree (
    .rows    (addends),
    .reduced (partial)
  );

  always_ff @(posedge clk) begin
    partial_q <= partial;
  end

  // Last three carry-save levels
  tmn_csa_tree #(
    .ROWS    (CUT),
    .WIDTH   (WIDTH),
    .OUTPUTS (2)
  ) u_pair (
    .rows    (partial_q),
    .reduced (pair)
  );

  always_ff @(posedge clk) begin
    pair_q <= pair;
  end

  // Final add, saturation and clamp at 0
  logic [WIDTH-1:0] total;
  logic [29:0]      shifted;
  logic [24:0]      level;
  logic [24:0]      level_q;

  tmn_prefix_add #(
    .WIDTH (WIDTH)
  ) u_add (
    .a         (pair_q[0]),
    .b         (pair_q[1]),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out ()
  );
  assign shifted = total[WIDTH-1:13];

  always_comb begin
    if (shifted[29]) begin
      level = '0;
    end else if (shifted[28:25] != 4'd0) begin
      level = '1;
    end else begin
      level = shifted[24:0];
    end
  end

  always_ff @(posedge clk) begin
    level_q <= level;
  end

  // Log code
  logic [11:0] code;
  logic [11:0] code_q;

  tmn_logcode u_logcode (
    .value (level_q),
    .code  (code)
  );

  always_ff @(posedge clk) begin
    code_q <= code;
  end

  assign logcode = code_q;

endmodule
