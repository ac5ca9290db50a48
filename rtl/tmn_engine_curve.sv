// Curve pass of the curve engine, one knot a cycle from the schedule counter. Knot k
// of the window starting at t0 has its clipped CDF at t0 + k and meets its old value
// from lane 0 at t0 + k + 6, when both the target gain and the registered read word
// are ready. Its new value follows at t0 + k + 8, slopes come from neighbouring values,
// and the word {knot 2j+1, knot 2j} is on the output for the write at t0 + 2j + 13.
module tmn_engine_curve
  import tmn_pkg::*;
(
  input  logic               clk,
  input  logic               active,
  input  logic [12:0]        t,
  input  window_cfg_t [15:0] win_cfg,
  input  global_cfg_t        global_cfg,
  input  logic [31:0]        curve_bin,
  input  logic [32:0]        limit,
  input  logic [31:0]        excess_share,
  input  logic [32:0]        reciprocal,
  input  logic [63:0]        curve_rdata,
  output logic [63:0]        word
);

  import tmn_tables_pkg::EXP2;

  logic [7:0] phase;

  assign phase = t[7:0];

  // window settings from the histogram pass, each taken as the window's first bin
  // or knot reaches the stage that uses it
  logic [32:0] window_limit;
  logic [31:0] window_share;
  logic [32:0] window_reciprocal;

  always_ff @(posedge clk) begin
    if (phase == 8'd253) begin
      window_limit <= limit;
    end
    if (phase == 8'd254) begin
      window_share <= excess_share;
    end
    if (phase == 8'd255) begin
      window_reciprocal <= reciprocal;
    end
  end

  // clipped bin, held for the bin's four knots
  logic [31:0] clipped;
  logic [32:0] clipped_bin;

  // The compare and the sums below are kept prefix adders (tmn_prefix_add).
  logic        below_limit;
  logic [32:0] clipped_next;

  // curve_bin - window_limit borrows exactly when the bin is below the limit
  tmn_prefix_add #(
    .WIDTH (33)
  ) u_compare (
    .a         ({1'b0, curve_bin}),
    .b         (~window_limit),
    .carry_in  (1'b1),
    .sum       (),
    .carry_out (below_limit)
  );

  tmn_prefix_add #(
    .WIDTH (32)
  ) u_clipped_add (
    .a         (clipped),
    .b         (window_share),
    .carry_in  (1'b0),
    .sum       (clipped_next[31:0]),
    .carry_out (clipped_next[32])
  );

  always_ff @(posedge clk) begin
    clipped <= ~below_limit ? curve_bin : window_limit[31:0];
    clipped_bin <= clipped_next;
  end

  // 4 x Ck, adding the bin once per knot. It is exact while Nc <= 2^32, and for a
  // larger Nc the reciprocal is 0, so the wrapped value does not matter.
  logic        window_start;
  logic [34:0] cumulative;
  logic [32:0] level;

  always_ff @(posedge clk) begin
    window_start <= (phase == 8'd254);
  end

  logic [34:0] cumulative_next;

  tmn_prefix_add #(
    .WIDTH (35)
  ) u_cumulative_add (
    .a         (cumulative),
    .b         ({2'b0, clipped_bin}),
    .carry_in  (1'b0),
    .sum       (cumulative_next),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (window_start) begin
      cumulative <= 35'd0;
    end else if (active) begin
      cumulative <= cumulative_next;
    end
  end

  assign level = cumulative[34:2];

  // F = min(65535, (Ck * R) >> 16). The product never exceeds 2^32, so only its low
  // 33 bits are formed, from two partial products of which only 17 bits count:
  //   product_low  = level[15:0] * R[15:0]
  //   product_high = level[32:16] * R[15:0] + level[15:0] * R[32:16]
  //                  + (level[16] & R[16]) * 2^16, modulo 2^17
  // Each is a set of shifted AND rows, a carry-save tree and a prefix adder.
  logic [31:0] product_low;
  logic [16:0] product_high;
  logic [16:0] fraction_sum;
  logic [15:0] fraction;

  logic [15:0][31:0] low_rows;
  logic [1:0][31:0]  low_pair;
  logic [31:0]       low_next;
  logic [33:0][16:0] high_rows;
  logic [1:0][16:0]  high_pair;
  logic [16:0]       high_next;

  for (genvar k = 0; k < 16; k++) begin : g_low_row
    assign low_rows[k] = {32{window_reciprocal[k]}} & (32'(level[15:0]) << k);
    assign high_rows[k] = {17{window_reciprocal[k]}} & (17'(level[32:16]) << k);
  end

  for (genvar k = 0; k < 17; k++) begin : g_high_row
    assign high_rows[16 + k] = {17{window_reciprocal[16 + k]}} & (17'(level[15:0]) << k);
  end

  assign high_rows[33] = {level[16] & window_reciprocal[16], 16'd0};

  tmn_csa_tree #(
    .ROWS    (16),
    .WIDTH   (32),
    .OUTPUTS (2)
  ) u_low_tree (
    .rows    (low_rows),
    .reduced (low_pair)
  );

  tmn_prefix_add #(
    .WIDTH (32)
  ) u_low_add (
    .a         (low_pair[0]),
    .b         (low_pair[1]),
    .carry_in  (1'b0),
    .sum       (low_next),
    .carry_out ()
  );

  tmn_csa_tree #(
    .ROWS    (34),
    .WIDTH   (17),
    .OUTPUTS (2)
  ) u_high_tree (
    .rows    (high_rows),
    .reduced (high_pair)
  );

  tmn_prefix_add #(
    .WIDTH (17)
  ) u_high_add (
    .a         (high_pair[0]),
    .b         (high_pair[1]),
    .carry_in  (1'b0),
    .sum       (high_next),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    product_low <= low_next;
    product_high <= high_next;
  end

  tmn_prefix_add #(
    .WIDTH (17)
  ) u_fraction_add (
    .a         ({1'b0, product_low[31:16]}),
    .b         (product_high),
    .carry_in  (1'b0),
    .sum       (fraction_sum),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    fraction <= fraction_sum[16] ? 16'hffff : fraction_sum[15:0];
  end

  // log codes of black and peak
  logic [11:0]        black_level;
  logic [11:0]        peak_level;
  logic [11:0]        black_code;
  logic [11:0]        peak_code;
  logic signed [12:0] span;

  tmn_logcode u_black (
    .value (25'(global_cfg.black)),
    .code  (black_level)
  );

  tmn_logcode u_peak (
    .value (25'(global_cfg.peak)),
    .code  (peak_level)
  );

  always_ff @(posedge clk) begin
    black_code <= black_level;
    peak_code <= peak_level;
    span <= $signed({1'b0, peak_code}) - $signed({1'b0, black_code});
  end

  // d = Lout - 16k
  logic [7:0]         product_knot;
  logic signed [29:0] level_product;
  logic signed [13:0] base;
  logic signed [13:0] distance;

  assign product_knot = phase - 8'd2;

  // fraction x span as Booth rows of the signed span, a carry-save tree and a prefix
  // adder, modulo 2^30, where the signed product is exact
  logic [6:0][2:0]  span_digits;
  logic [7:0][29:0] span_rows;
  logic [1:0][29:0] span_pair;
  logic [29:0]      span_product;

  tmn_booth_encode #(
    .COEF_WIDTH (13)
  ) u_span_encode (
    .coef   (span),
    .digits (span_digits)
  );

  tmn_booth_rows #(
    .COEF_WIDTH  (13),
    .DATA_WIDTH  (16),
    .DATA_SIGNED (1'b0),
    .WIDTH       (30)
  ) u_span_rows (
    .digits (span_digits),
    .data   (fraction),
    .rows   (span_rows)
  );

  tmn_csa_tree #(
    .ROWS    (8),
    .WIDTH   (30),
    .OUTPUTS (2)
  ) u_span_tree (
    .rows    (span_rows),
    .reduced (span_pair)
  );

  tmn_prefix_add #(
    .WIDTH (30)
  ) u_span_add (
    .a         (span_pair[0]),
    .b         (span_pair[1]),
    .carry_in  (1'b0),
    .sum       (span_product),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    level_product <= $signed(span_product);
    base <= $signed({2'b0, black_code}) - $signed({2'b0, product_knot, 4'd0});
  end

  always_ff @(posedge clk) begin
    distance <= base + $signed(level_product[29:16]);
  end

  // target gain, table lookup and shift in separate stages
  logic               saturated;
  logic signed [5:0]  octave;
  logic [4:0]         shift;
  logic [16:0]        power;
  logic [4:0]         power_shift;
  logic               power_saturated;
  logic [15:0]        target;

  assign octave = distance[13:8];
  assign saturated = ~distance[13] & (distance[12:10] != 3'd0);
  assign shift = 5'(6'sd4 - octave);

  always_ff @(posedge clk) begin
    power <= EXP2[distance[7:0]];
    power_shift <= shift;
    power_saturated <= saturated;
  end

  always_ff @(posedge clk) begin
    target <= power_saturated ? 16'hffff : 16'(power >> power_shift);
  end

  // old values from lane 0; odd knots take the high value one cycle later
  logic [15:0] even_old;
  logic [15:0] odd_read;
  logic [15:0] odd_old;
  logic [15:0] old_value;
  logic [16:0] rise;
  logic [16:0] fall;
  logic        falling;
  logic [15:0] gap;
  logic [15:0] previous;

  always_ff @(posedge clk) begin
    even_old <= curve_rdata[31:16];
    odd_read <= curve_rdata[63:48];
    odd_old <= odd_read;
  end

  assign old_value = t[0] ? odd_old : even_old;
  tmn_prefix_add #(
    .WIDTH (17)
  ) u_rise (
    .a         ({1'b0, target}),
    .b         (~{1'b0, old_value}),
    .carry_in  (1'b1),
    .sum       (rise),
    .carry_out ()
  );

  tmn_prefix_add #(
    .WIDTH (17)
  ) u_fall (
    .a         ({1'b0, old_value}),
    .b         (~{1'b0, target}),
    .carry_in  (1'b1),
    .sum       (fall),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    falling <= rise[16];
    gap <= rise[16] ? fall[15:0] : rise[15:0];
    previous <= old_value;
  end

  // step of gap >> tau, at least one code while the target is not reached
  logic [12:0] tau_time;
  logic [3:0]  tau;
  logic [15:0] stride;
  logic [15:0] step;
  logic [15:0] value;

  assign tau_time = t - 13'd262;

  always_ff @(posedge clk) begin
    tau <= win_cfg[tau_time[11:8]].tau;
  end

  assign stride = gap >> tau;
  assign step = {stride[15:1], stride[0] | ((stride == 16'd0) & (gap != 16'd0))};

  logic [15:0] value_next;

  // previous + step, or previous - step as previous + ~step + 1
  tmn_prefix_add #(
    .WIDTH (16)
  ) u_value (
    .a         (previous),
    .b         (falling ? ~step : step),
    .carry_in  (falling),
    .sum       (value_next),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    value <= value_next;
  end

  // slope to the next knot, 0 for the last knot
  logic [15:0] value_before;
  logic [16:0] slope_rise;
  logic [15:0] slope;
  logic [7:0]  slope_knot;
  logic [31:0] knot_word;

  assign slope_rise = {1'b0, value} - {1'b0, value_before};
  assign slope_knot = phase - 8'd9;

  always_comb begin
    if (slope_knot == 8'd255) begin
      slope = 16'd0;
    end else if (slope_rise[16] != slope_rise[15]) begin
      slope = slope_rise[16] ? 16'h8000 : 16'h7fff;
    end else begin
      slope = slope_rise[15:0];
    end
  end

  always_ff @(posedge clk) begin
    value_before <= value;
    knot_word <= {value_before, slope};
  end

  // word assembly; knot 2j+1 is one cycle behind knot_word and knot 2j two
  logic [1:0][31:0] knot_delay;

  always_ff @(posedge clk) begin
    knot_delay[0] <= knot_word;
    knot_delay[1] <= knot_delay[0];
    word <= {knot_delay[0], knot_delay[1]};
  end

endmodule
