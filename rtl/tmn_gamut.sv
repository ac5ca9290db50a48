// Gamut matrix from the window's source primaries to the wall's primaries.
// Each output row sums its three Booth products and the rounding constant in
// one carry-save tree, cut after four levels (six rows) and again at two rows.
// The final add is split at bit 21 over the third and fourth stages, and the
// fourth also saturates. There is no clamp at 0 or at full scale, so colours
// outside the wall's gamut reach the soft clip intact.
module tmn_gamut (
  input  logic                   clk,
  // one copy of each linear component for each output row
  input  logic [2:0][2:0][23:0]  lin,
  // Booth digits of the matrix coefficients, row by row
  input  logic [8:0][7:0][2:0]   digits,
  output logic [2:0][25:0]       color
);

  localparam int WIDTH = 42;
  localparam int ROWS = 3 * 9 + 1;

  localparam int CUT = 6;

  logic [2:0][CUT-1:0][WIDTH-1:0] partial;
  logic [2:0][CUT-1:0][WIDTH-1:0] partial_q;

  // Products and the first four carry-save levels
  for (genvar row = 0; row < 3; row++) begin : g_product
    logic [2:0][8:0][WIDTH-1:0] products;
    logic [ROWS-1:0][WIDTH-1:0] addends;

    for (genvar column = 0; column < 3; column++) begin : g_column
      tmn_booth_rows #(
        .COEF_WIDTH  (16),
        .DATA_WIDTH  (24),
        .DATA_SIGNED (1'b0),
        .WIDTH       (WIDTH)
      ) u_rows (
        .digits (digits[3*row+column]),
        .data   (lin[column][row]),
        .rows   (products[column])
      );
    end

    // Rows of equal weight from the three products meet in the first counters,
    // which keeps half adders out of the first level.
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
      .reduced (partial[row])
    );
  end

  always_ff @(posedge clk) begin
    partial_q <= partial;
  end

  // Last three carry-save levels
  logic [2:0][1:0][WIDTH-1:0] pair_q;

  for (genvar row = 0; row < 3; row++) begin : g_pair
    logic [1:0][WIDTH-1:0] pair;

    tmn_csa_tree #(
      .ROWS    (CUT),
      .WIDTH   (WIDTH),
      .OUTPUTS (2)
    ) u_tree (
      .rows    (partial_q[row]),
      .reduced (pair)
    );

    always_ff @(posedge clk) begin
      pair_q[row] <= pair;
    end
  end

  // Low half of the final add
  logic [2:0][8:0]         low_q;
  logic [2:0][1:0][20:0]   high_q;

  for (genvar row = 0; row < 3; row++) begin : g_low
    logic [21:0] low;

    tmn_prefix_add #(
      .WIDTH (21)
    ) u_add (
      .a         (pair_q[row][0][20:0]),
      .b         (pair_q[row][1][20:0]),
      .carry_in  (1'b0),
      .sum       (low[20:0]),
      .carry_out (low[21])
    );

    always_ff @(posedge clk) begin
      low_q[row] <= low[21:13];
      high_q[row][0] <= pair_q[row][0][WIDTH-1:21];
      high_q[row][1] <= pair_q[row][1][WIDTH-1:21];
    end
  end

  // High half and saturation to 26 bits
  logic [2:0][25:0] result_q;

  for (genvar row = 0; row < 3; row++) begin : g_high
    logic [20:0] high;
    logic [28:0] shifted;

    tmn_prefix_add #(
      .WIDTH (21)
    ) u_add (
      .a         (high_q[row][0]),
      .b         (high_q[row][1]),
      .carry_in  (low_q[row][8]),
      .sum       (high),
      .carry_out ()
    );
    assign shifted = {high, low_q[row][7:0]};

    always_ff @(posedge clk) begin
      if (shifted[28:25] == 4'b0000 || shifted[28:25] == 4'b1111) begin
        result_q[row] <= shifted[25:0];
      end else if (shifted[28]) begin
        result_q[row] <= {1'b1, 25'd0};
      end else begin
        result_q[row] <= {1'b0, {25{1'b1}}};
      end
    end
  end

  assign color = result_q;

endmodule
