// One pixel lane: linearizers, gamut matrix, luminance and log code, histogram,
// knot read, gain, soft clip and PQ encoders, with the delay lines that keep
// the window tag, flags, colour and fraction beside the data. Lane 1 takes its
// two transport stages ahead of the units and lane 0 after them, so both give
// their result in stage 31. Per-window settings are selected with the window
// tag of the stage that uses them: the transfer function at the linearizer
// input (window_tf must hold the set that applies in that stage) and the matrix
// row from the active set one stage ahead of the gamut matrix.
module tmn_lane
  import tmn_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [29:0]                   pair_rgb,
  input  logic [3:0]                    pair_win,
  input  logic                          flag_valid,
  input  logic                          flag_count,
  input  logic                          flag_unity,

  input  logic [WINDOWS-1:0][1:0]       window_tf,
  input  logic [WINDOWS-1:0][8:0][15:0] window_coef,
  input  logic [23:0]                   knee,
  input  logic [23:0]                   peak,
  input  logic [2:0][15:0]              luma,

  input  logic                          hist_eng_rd,
  input  logic                          hist_eng_all,
  input  logic [1:0]                    hist_eng_bank,
  input  logic [6:0]                    hist_eng_addr,
  output logic [63:0]                   hist_eng_rdata,

  input  logic                          knot_eng_rd,
  input  logic                          knot_eng_wr,
  input  logic                          knot_eng_all,
  input  logic [2:0]                    knot_eng_bank,
  input  logic [7:0]                    knot_eng_addr,
  input  logic [63:0]                   knot_eng_wdata,
  output logic [63:0]                   knot_eng_rdata,

  output logic [29:0]                   out_rgb,
  output logic [3:0]                    out_win
);

  // Static settings, registered in the lane
  // They change only at a frame start, ten or more cycles before the frame's first pair
  // reaches the luminance row, so a register stage between the register file and the
  // units costs nothing and takes the crossing of the strip out of the datapath stages.
  logic [23:0]      knee_q;
  logic [23:0]      peak_q;
  logic [2:0][7:0][2:0] luma_digits;
  logic [2:0][7:0][2:0] luma_q;

  for (genvar c = 0; c < 3; c++) begin : g_luma_digits
    tmn_booth_encode #(
      .COEF_WIDTH (16)
    ) u_encode (
      .coef   (luma[c]),
      .digits (luma_digits[c])
    );
  end

  // Each lane keeps its own copy: merged, one register would serve both lanes across the
  // strip.
  (* keep *) always_ff @(posedge clk) begin
    knee_q <= knee;
    peak_q <= peak;
    luma_q <= luma_digits;
  end

  // Stage numbers below count from the input register; the units start at
  // stage FRONT.
  localparam int FRONT = 2 * LANE;

  // transport toward the east half
  logic [29:0] rgb;
  logic [3:0]  win;

  if (FRONT > 0) begin : g_transport_in
    tmn_delay #(
      .WIDTH (34),
      .DEPTH (FRONT)
    ) u_transport_in (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  ({pair_rgb, pair_win}),
      .data_out ({rgb, win})
    );
  end else begin : g_direct_in
    assign rgb = pair_rgb;
    assign win = pair_win;
  end

  // linearizers, stages FRONT+1 to FRONT+4
  logic [1:0]       tf;
  logic [2:0][2:0][23:0] lin;

  assign tf = window_tf[win];

  for (genvar c = 0; c < 3; c++) begin : g_lin
    tmn_lin u_lin (
      .clk  (clk),
      .code (rgb[29-10*c -: 10]),
      .tf   (tf),
      .lin  (lin[c])
    );
  end

  // matrix selection, registered into stage FRONT+4
  logic [3:0]       coef_win;
  logic [3:0]       coef_win_early;
  logic [8:0][3:0]  coef_win_copy;
  logic [8:0][7:0][2:0] coef_digits;
  logic [8:0][7:0][2:0] coef;

  for (genvar n = 0; n < 9; n++) begin : g_coef_digits
    tmn_booth_encode #(
      .COEF_WIDTH (16)
    ) u_encode (
      .coef   (window_coef[coef_win_copy[n]][n]),
      .digits (coef_digits[n])
    );
  end

  // The window tag's last register before the selection is one copy for each
  // coefficient, kept apart, so that no tag bit steers all 144 selection bits.
  tmn_delay #(
    .WIDTH (4),
    .DEPTH (2)
  ) u_coef_win (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (win),
    .data_out (coef_win_early)
  );

  for (genvar n = 0; n < 9; n++) begin : g_coef_win
    (* keep *) always_ff @(posedge clk) begin
      coef_win_copy[n] <= coef_win_early;
    end
  end

  always_ff @(posedge clk) begin
    coef_win <= coef_win_early;
  end

  always_ff @(posedge clk) begin
    coef <= coef_digits;
  end

  // gamut matrix, stages FRONT+5 to FRONT+8
  logic [2:0][25:0] color;

  tmn_gamut u_gamut (
    .clk   (clk),
    .lin    (lin),
    .digits (coef),
    .color (color)
  );

  // luminance and log code, stages FRONT+9 to FRONT+12
  logic [11:0] logcode;

  tmn_luma u_luma (
    .clk     (clk),
    .color   (color),
    .digits  (luma_q),
    .logcode (logcode)
  );

  // tag and flags at the log code
  logic [3:0] luma_win;
  logic       luma_valid;
  logic       luma_count;
  logic       luma_unity;

  tmn_delay #(
    .WIDTH (4),
    .DEPTH (9)
  ) u_luma_win (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (coef_win),
    .data_out (luma_win)
  );

  // The flags enter in stage 1.
  tmn_delay #(
    .WIDTH (3),
    .DEPTH (FRONT + 11)
  ) u_flags (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({flag_valid, flag_count, flag_unity}),
    .data_out ({luma_valid, luma_count, luma_unity})
  );

  // histogram, side path from the log code
  tmn_hist u_hist (
    .clk       (clk),
    .rst_n     (rst_n),
    .count     (luma_count),
    .win       (luma_win),
    .bin       (logcode[11:6]),
    .eng_rd    (hist_eng_rd),
    .eng_all   (hist_eng_all),
    .eng_bank  (hist_eng_bank),
    .eng_addr  (hist_eng_addr),
    .eng_rdata (hist_eng_rdata)
  );

  // knot address, stage FRONT+13
  logic       knot_req;
  logic [3:0] knot_win;
  logic [7:0] knot_index;
  logic       knot_unity;

  always_ff @(posedge clk) begin
    knot_req <= luma_valid;
    knot_win <= luma_win;
    knot_index <= logcode[11:4];
    knot_unity <= luma_unity;
  end

  // knot word, stages FRONT+14 and FRONT+15
  logic [15:0] knot_value;
  logic [15:0] knot_slope;

  tmn_knot u_knot (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_req    (knot_req),
    .pix_win    (knot_win),
    .pix_knot   (knot_index),
    .pix_unity  (knot_unity),
    .knot_value (knot_value),
    .knot_slope (knot_slope),
    .eng_rd     (knot_eng_rd),
    .eng_wr     (knot_eng_wr),
    .eng_all    (knot_eng_all),
    .eng_bank   (knot_eng_bank),
    .eng_addr   (knot_eng_addr),
    .eng_wdata  (knot_eng_wdata),
    .eng_rdata  (knot_eng_rdata)
  );

  // colour and fraction waiting for the knot word
  logic [2:0][25:0] apply_color;
  logic [3:0]       apply_frac;

  tmn_delay #(
    .WIDTH (78),
    .DEPTH (7)
  ) u_color (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (color),
    .data_out (apply_color)
  );

  tmn_delay #(
    .WIDTH (4),
    .DEPTH (3)
  ) u_frac (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (logcode[3:0]),
    .data_out (apply_frac)
  );

  // gain, stages FRONT+16 to FRONT+20
  logic [2:0][27:0] gained;

  tmn_apply u_apply (
    .clk    (clk),
    .color  (apply_color),
    .value  (knot_value),
    .slope  (knot_slope),
    .frac   (apply_frac),
    .gained (gained)
  );

  // soft clip, stages FRONT+21 to FRONT+23
  logic [2:0][27:0] clipped;

  tmn_clip u_clip (
    .clk     (clk),
    .gained  (gained),
    .knee    (knee_q),
    .peak    (peak_q),
    .clipped (clipped)
  );

  // PQ encoders, stages FRONT+24 to FRONT+29
  logic [29:0] code;

  for (genvar c = 0; c < 3; c++) begin : g_pqenc
    tmn_pqenc u_pqenc (
      .clk     (clk),
      .clipped (clipped[c]),
      .peak    (peak_q),
      .code    (code[29-10*c -: 10])
    );
  end

  logic [3:0] code_win;

  tmn_delay #(
    .WIDTH (4),
    .DEPTH (16)
  ) u_code_win (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (knot_win),
    .data_out (code_win)
  );

  // transport toward the east edge
  if (FRONT < 2) begin : g_transport_out
    tmn_delay #(
      .WIDTH (34),
      .DEPTH (2 - FRONT)
    ) u_transport_out (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  ({code, code_win}),
      .data_out ({out_rgb, out_win})
    );
  end else begin : g_direct_out
    assign out_rgb = code;
    assign out_win = code_win;
  end

endmodule
