// Histogram pass of the curve engine. The summed counters of both lanes fill one of
// two bin stores, 32 words a window, and the total N is accumulated behind them. A
// second pass rotates the store to sum the excess above the clip limit, and a serial
// divider forms R = floor(2^32 / Nc). Meanwhile the other store hands the previous
// window's bins to the curve pass, one bin every four cycles.
module tmn_engine_prep
  import tmn_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               active,
  input  logic [12:0]        t,
  input  window_cfg_t [15:0] win_cfg,
  input  logic [63:0]        hist0_rdata,
  input  logic [63:0]        hist1_rdata,
  output logic               window_done,
  output logic               window_empty,
  output logic [32:0]        limit,
  output logic [31:0]        excess_share,
  output logic [32:0]        reciprocal,
  output logic [31:0]        curve_bin
);

  // window in its histogram pass
  logic [7:0] phase;
  logic [3:0] window;
  logic       in_pass;
  logic       filling;
  logic       rotating;

  assign phase = t[7:0];
  assign window = t[11:8];
  assign in_pass = active & ~t[12];
  assign filling = in_pass & (phase >= 8'd6) & (phase <= 8'd37);
  assign rotating = in_pass & (phase >= 8'd41) & (phase <= 8'd72);

  // Accumulator controls for the next cycle. They can be registered because t
  // advances by one in every active cycle.
  logic total_load;
  logic total_add;
  logic excess_load;
  logic excess_add;
  logic divide_load;
  logic divide_step;

  always_ff @(posedge clk) begin
    total_load <= in_pass & (phase == 8'd6);
    total_add <= in_pass & (phase >= 8'd7) & (phase <= 8'd37);
    excess_load <= in_pass & (phase == 8'd43);
    excess_add <= in_pass & (phase >= 8'd44) & (phase <= 8'd74);
    divide_load <= in_pass & (phase == 8'd76);
    divide_step <= in_pass & (phase >= 8'd77) & (phase <= 8'd109);
  end

  // window in its curve pass, looked up three cycles ahead of the knot stage
  logic [13:0] curve_time;
  logic [3:0]  curve_window;
  logic        curve_valid;
  logic        curve_shift;

  assign curve_time = {1'b0, t} - 14'd253;
  assign curve_window = curve_time[11:8];
  assign curve_valid = active & (curve_time[13:12] == 2'd0);
  assign curve_shift = curve_valid & (t[2:0] == 3'd4);

  // counters of both lanes, registered at the engine, then summed and registered
  logic [63:0]      lane0_word;
  logic [63:0]      lane1_word;
  logic [1:0][32:0] lane_sum;
  logic [63:0]      fill_word;

  always_ff @(posedge clk) begin
    lane0_word <= hist0_rdata;
    lane1_word <= hist1_rdata;
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    tmn_prefix_add #(
      .WIDTH (32)
    ) u_add (
      .a         (lane0_word[32*h +: 32]),
      .b         (lane1_word[32*h +: 32]),
      .carry_in  (1'b0),
      .sum       (lane_sum[h][31:0]),
      .carry_out (lane_sum[h][32])
    );

    always_ff @(posedge clk) begin
      fill_word[32*h +: 32] <= lane_sum[h][32] ? 32'hffff_ffff : lane_sum[h][31:0];
    end
  end

  // bin stores, window w in store w[0]
  logic [1:0]       store_shift;
  logic [1:0]       store_fill;
  logic [1:0][63:0] head;

  for (genvar s = 0; s < 2; s++) begin : g_store
    assign store_fill[s] = filling & (window[0] == 1'(s));
    assign store_shift[s] = ((filling | rotating) & (window[0] == 1'(s))) | (curve_shift & (curve_window[0] == 1'(s)));

    tmn_engine_bins u_bins (
      .clk       (clk),
      .scan_en   (scan_en),
      .shift     (store_shift[s]),
      .fill      (store_fill[s]),
      .fill_word (fill_word),
      .head      (head[s])
    );
  end

  // bin for the curve pass
  logic [63:0] curve_word;

  assign curve_word = head[curve_window[0]];

  always_ff @(posedge clk) begin
    curve_bin <= curve_time[2] ? curve_word[63:32] : curve_word[31:0];
  end

  // total N beside the fill
  logic [32:0] pair_sum;
  logic [37:0] total;
  logic [31:0] count;

  logic [32:0] pair_next;
  logic [37:0] total_next;

  tmn_prefix_add #(
    .WIDTH (32)
  ) u_pair_add (
    .a         (fill_word[31:0]),
    .b         (fill_word[63:32]),
    .carry_in  (1'b0),
    .sum       (pair_next[31:0]),
    .carry_out (pair_next[32])
  );

  always_ff @(posedge clk) begin
    pair_sum <= pair_next;
  end

  tmn_prefix_add #(
    .WIDTH (38)
  ) u_total_add (
    .a         (total),
    .b         ({5'd0, pair_sum}),
    .carry_in  (1'b0),
    .sum       (total_next),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (total_load) begin
      total <= {5'd0, pair_sum};
    end else if (total_add) begin
      total <= total_next;
    end
  end

  // clip limit from two half products
  logic [6:0]  ratio;
  logic [22:0] limit_low;
  logic [22:0] limit_high;
  logic [38:0] limit_product;

  always_ff @(posedge clk) begin
    ratio <= win_cfg[window].clip_ratio;
    count <= (total[37:32] != 6'd0) ? 32'hffff_ffff : total[31:0];
  end

  // Each half product is seven shifted rows, a carry-save tree and a prefix adder.
  for (genvar h = 0; h < 2; h++) begin : g_limit
    logic [6:0][22:0] rows;
    logic [1:0][22:0] pair;
    logic [22:0]      half;

    for (genvar k = 0; k < 7; k++) begin : g_row
      assign rows[k] = {23{ratio[k]}} & (23'(count[16*h +: 16]) << k);
    end

    tmn_csa_tree #(
      .ROWS    (7),
      .WIDTH   (23),
      .OUTPUTS (2)
    ) u_tree (
      .rows    (rows),
      .reduced (pair)
    );

    tmn_prefix_add #(
      .WIDTH (23)
    ) u_add (
      .a         (pair[0]),
      .b         (pair[1]),
      .carry_in  (1'b0),
      .sum       (half),
      .carry_out ()
    );

    always_ff @(posedge clk) begin
      if (h == 0) begin
        limit_low <= half;
      end else begin
        limit_high <= half;
      end
    end
  end

  tmn_prefix_add #(
    .WIDTH (23)
  ) u_limit_add (
    .a         (limit_high),
    .b         ({16'd0, limit_low[22:16]}),
    .carry_in  (1'b0),
    .sum       (limit_product[38:16]),
    .carry_out ()
  );

  assign limit_product[15:0] = limit_low[15:0];

  always_ff @(posedge clk) begin
    limit <= limit_product[38:6];
  end

  // excess over the limit, two bins a cycle while the store rotates
  logic [63:0]      oldest;
  logic [1:0][33:0] above;
  logic [1:0][31:0] over;
  logic [32:0]      over_pair;
  logic [37:0]      excess;

  always_ff @(posedge clk) begin
    oldest <= head[window[0]];
  end

  for (genvar h = 0; h < 2; h++) begin : g_over
    // oldest - limit, as oldest + ~limit + 1
    tmn_prefix_add #(
      .WIDTH (34)
    ) u_sub (
      .a         ({2'b0, oldest[32*h +: 32]}),
      .b         (~{1'b0, limit}),
      .carry_in  (1'b1),
      .sum       (above[h]),
      .carry_out ()
    );

    always_ff @(posedge clk) begin
      over[h] <= above[h][33] ? 32'd0 : above[h][31:0];
    end
  end

  logic [32:0] over_next;
  logic [37:0] excess_next;

  tmn_prefix_add #(
    .WIDTH (32)
  ) u_over_add (
    .a         (over[0]),
    .b         (over[1]),
    .carry_in  (1'b0),
    .sum       (over_next[31:0]),
    .carry_out (over_next[32])
  );

  always_ff @(posedge clk) begin
    over_pair <= over_next;
  end

  tmn_prefix_add #(
    .WIDTH (38)
  ) u_excess_add (
    .a         (excess),
    .b         ({5'd0, over_pair}),
    .carry_in  (1'b0),
    .sum       (excess_next),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (excess_load) begin
      excess <= {5'd0, over_pair};
    end else if (excess_add) begin
      excess <= excess_next;
    end
  end

  assign excess_share = excess[37:6];

  // The clipped bins sum to the total less the part of the excess that the even
  // spread drops, so Nc = total - (excess mod 64).
  logic [37:0] clipped_total;

  logic [37:0] clipped_next;

  // total - (excess mod 64), as total + ~(excess mod 64) + 1
  tmn_prefix_add #(
    .WIDTH (38)
  ) u_clipped_sub (
    .a         (total),
    .b         (~{32'd0, excess[5:0]}),
    .carry_in  (1'b1),
    .sum       (clipped_next),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    clipped_total <= clipped_next;
  end

  assign window_done = in_pass & (phase == 8'd77);
  assign window_empty = (clipped_total == 38'd0);

  // reciprocal
  tmn_divider u_divider (
    .clk      (clk),
    .load     (divide_load),
    .step     (divide_step),
    .divisor  (clipped_total),
    .quotient (reciprocal)
  );

endmodule
