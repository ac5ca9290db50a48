// Gain from the knot word and its application to the three colour components.
// The gain is interpolated, clamped and Booth-encoded in the first two stages. Each
// component is then multiplied by it with a Booth carry-save tree, and the final add and
// the saturation to 28 bits take one stage each.
module tmn_apply (
  input  logic             clk,
  input  logic [2:0][25:0] color,
  input  logic [15:0]      value,
  input  logic [15:0]      slope,
  input  logic [3:0]       frac,
  output logic [2:0][27:0] gained
);

  localparam int WIDTH = 43;
  localparam int ROWS = 9 + 1 + 1;

  // Interpolation, value + slope * frac / 16 kept in 1/16 steps
  logic signed [21:0] product;
  logic signed [21:0] scaled;
  logic signed [21:0] scaled_q;
  logic [2:0][25:0]   color_q;

  assign product = $signed(slope) * $signed({1'b0, frac});
  assign scaled = $signed({2'b00, value, 4'b0000}) + product;

  always_ff @(posedge clk) begin
    scaled_q <= scaled;
    color_q <= color;
  end

  // Clamp to 0 and 65535, and the gain's Booth digits, registered once for each
  // component so that each copy steers one product only
  logic [15:0]                gain;
  logic [8:0][2:0]            gain_digits;
  logic [2:0][8:0][2:0]       digits_q;
  logic [2:0][25:0]           color2_q;

  always_comb begin
    if (scaled_q[21]) begin
      gain = '0;
    end else if (scaled_q[20]) begin
      gain = '1;
    end else begin
      gain = scaled_q[19:4];
    end
  end

  tmn_booth_encode #(
    .COEF_WIDTH (17)
  ) u_encode (
    .coef   ({1'b0, gain}),
    .digits (gain_digits)
  );

  for (genvar component = 0; component < 3; component++) begin : g_digits
    (* keep *) always_ff @(posedge clk) begin
      digits_q[component] <= gain_digits;
    end
  end

  always_ff @(posedge clk) begin
    color2_q <= color_q;
  end

  // Products and carry-save sums
  logic [2:0][1:0][WIDTH-1:0] partial;
  logic [2:0][1:0][WIDTH-1:0] partial_q;

  for (genvar component = 0; component < 3; component++) begin : g_product
    logic [ROWS-1:0][WIDTH-1:0] addends;

    tmn_booth_rows #(
      .COEF_WIDTH  (17),
      .DATA_WIDTH  (26),
      .DATA_SIGNED (1'b1),
      .WIDTH       (WIDTH)
    ) u_rows (
      .digits (digits_q[component]),
      .data   (color2_q[component]),
      .rows   (addends[9:0])
    );

    assign addends[ROWS-1] = WIDTH'(2048);

    tmn_csa_tree #(
      .ROWS    (ROWS),
      .WIDTH   (WIDTH),
      .OUTPUTS (2)
    ) u_tree (
      .rows    (addends),
      .reduced (partial[component])
    );
  end

  always_ff @(posedge clk) begin
    partial_q <= partial;
  end

  // Final add
  logic [2:0][30:0] shifted_q;

  for (genvar component = 0; component < 3; component++) begin : g_sum
    logic [WIDTH-1:0] total;

    tmn_prefix_add #(
      .WIDTH (WIDTH)
    ) u_add (
      .a         (partial_q[component][0]),
      .b         (partial_q[component][1]),
      .carry_in  (1'b0),
      .sum       (total),
      .carry_out ()
    );

    always_ff @(posedge clk) begin
      shifted_q[component] <= total[WIDTH-1:12];
    end
  end

  // Saturation to 28 bits
  logic [2:0][27:0] result_q;

  for (genvar component = 0; component < 3; component++) begin : g_saturate
    logic [30:0] shifted;

    assign shifted = shifted_q[component];

    always_ff @(posedge clk) begin
      if (shifted[30:27] == 4'b0000 || shifted[30:27] == 4'b1111) begin
        result_q[component] <= shifted[27:0];
      end else if (shifted[30]) begin
        result_q[component] <= {1'b1, 27'd0};
      end else begin
        result_q[component] <= {1'b0, {27{1'b1}}};
      end
    end
  end

  assign gained = result_q;

endmodule
