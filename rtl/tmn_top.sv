// LOBLOLLY-TMN tone-mapping normalizer, two pixels per cycle. The input
// register is stage 0 and the output register stage 32 of both lanes. The
// count and unity flags of a pair are formed here and travel with it in the
// lanes: unity from the initialization state when the pair is in stage 0, and
// count in stage 1, where the active set already holds the set for a sof pair.
module tmn_top
  import tmn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_phase,

  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic        pix_in_eof,
  input  logic [29:0] pix_in_rgb0,
  input  logic [29:0] pix_in_rgb1,
  input  logic [3:0]  pix_in_win0,
  input  logic [3:0]  pix_in_win1,

  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic        pix_out_eof,
  output logic [29:0] pix_out_rgb0,
  output logic [29:0] pix_out_rgb1,
  output logic [3:0]  pix_out_win0,
  output logic [3:0]  pix_out_win1,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        cfg_irq,

  input  logic        scan_en,
  // The scan chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // clocks
  logic clk_cfg;
  logic cfg_enable;

  tmn_clkgen u_clkgen (
    .clk        (clk),
    .cfg_phase  (cfg_phase),
    .scan_en    (scan_en),
    .clk_cfg    (clk_cfg),
    .cfg_enable (cfg_enable)
  );

  // input register, stage 0
  logic        pair_valid;
  logic        pair_sof;
  logic        pair_eol;
  logic        pair_eof;
  logic [29:0] pair_rgb0;
  logic [29:0] pair_rgb1;
  logic [3:0]  pair_win0;
  logic [3:0]  pair_win1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pix_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_sof <= pix_in_sof;
    pair_eol <= pix_in_eol;
    pair_eof <= pix_in_eof;
    pair_rgb0 <= pix_in_rgb0;
    pair_rgb1 <= pix_in_rgb1;
    pair_win0 <= pix_in_win0;
    pair_win1 <= pix_in_win1;
  end

  // frame tracking
  logic frame_open;
  logic pair_inside;

  assign pair_inside = pair_valid & (pair_sof | frame_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (pair_valid) begin
      frame_open <= (pair_sof | frame_open) & ~pair_eof;
    end
  end

  // register file and AXI4-Lite slave
  logic                      reg_wr;
  logic [11:2]               reg_wr_addr;
  logic [23:0]               reg_wr_data;
  logic [2:0]                reg_wr_strb;
  logic [11:2]               reg_rd_addr;
  logic [31:0]               reg_rd_data;
  window_cfg_t [WINDOWS-1:0] win_cfg;
  global_cfg_t               global_cfg;
  logic [WINDOWS-1:0][1:0]   tf_next;
  logic                      init_done;
  logic                      busy;
  logic                      done_pulse;
  logic                      overrun_pulse;

  tmn_axil u_axil (
    .clk_cfg        (clk_cfg),
    .rst_n          (rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .reg_wr         (reg_wr),
    .reg_wr_addr    (reg_wr_addr),
    .reg_wr_data    (reg_wr_data),
    .reg_wr_strb    (reg_wr_strb),
    .reg_rd_addr    (reg_rd_addr),
    .reg_rd_data    (reg_rd_data)
  );

  tmn_regs u_regs (
    .clk           (clk),
    .clk_cfg       (clk_cfg),
    .cfg_enable    (cfg_enable),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .reg_wr        (reg_wr),
    .reg_wr_addr   (reg_wr_addr),
    .reg_wr_data   (reg_wr_data),
    .reg_wr_strb   (reg_wr_strb),
    .reg_rd_addr   (reg_rd_addr),
    .reg_rd_data   (reg_rd_data),
    .sof_next      (pix_in_valid & pix_in_sof),
    .sof_pair      (pair_valid & pair_sof),
    .init_done     (init_done),
    .busy          (busy),
    .done_pulse    (done_pulse),
    .overrun_pulse (overrun_pulse),
    .win_cfg       (win_cfg),
    .global_cfg    (global_cfg),
    .tf_next       (tf_next),
    .cfg_irq       (cfg_irq)
  );

  // flags, stage 1
  logic flag_valid;
  logic flag_inside;
  logic flag_unity;
  logic flag_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_valid <= 1'b0;
      flag_inside <= 1'b0;
    end else begin
      flag_valid <= pair_valid;
      flag_inside <= pair_inside;
    end
  end

  always_ff @(posedge clk) begin
    flag_unity <= ~init_done;
  end

  assign flag_count = flag_inside & ~flag_unity & global_cfg.enable;

  // curve engine, whose requests go to both lanes at once
  logic        hist_rd;
  logic        hist_all;
  logic [1:0]  hist_bank;
  logic [6:0]  hist_addr;
  logic [63:0] hist0_rdata;
  logic [63:0] hist1_rdata;
  logic        curve_rd;
  logic        curve_wr;
  logic        curve_all;
  logic [2:0]  curve_bank;
  logic [7:0]  curve_addr;
  logic [63:0] curve_wdata;
  logic [63:0] curve_rdata;

  tmn_engine u_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (pair_valid),
    .in_sof        (pair_sof),
    .in_eof        (pair_eof),
    .win_cfg       (win_cfg),
    .global_cfg    (global_cfg),
    .hist_rd       (hist_rd),
    .hist_all      (hist_all),
    .hist_bank     (hist_bank),
    .hist_addr     (hist_addr),
    .hist0_rdata   (hist0_rdata),
    .hist1_rdata   (hist1_rdata),
    .curve_rd      (curve_rd),
    .curve_wr      (curve_wr),
    .curve_all     (curve_all),
    .curve_bank    (curve_bank),
    .curve_addr    (curve_addr),
    .curve_wdata   (curve_wdata),
    .curve_rdata   (curve_rdata),
    .init_done     (init_done),
    .busy          (busy),
    .done_pulse    (done_pulse),
    .overrun_pulse (overrun_pulse)
  );

  // lanes
  logic [WINDOWS-1:0][1:0]       active_tf;
  logic [WINDOWS-1:0][8:0][15:0] active_coef;
  logic [29:0]                   lane0_rgb;
  logic [29:0]                   lane1_rgb;
  logic [3:0]                    lane0_win;
  logic [3:0]                    lane1_win;

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    assign active_tf[w] = win_cfg[w].tf;
    assign active_coef[w] = win_cfg[w].coef;
  end

  // Lane 0 linearizes in stage 0, before the active set changes for a sof
  // pair, so it takes the transfer functions of the next set.
  tmn_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .pair_rgb       (pair_rgb0),
    .pair_win       (pair_win0),
    .flag_valid     (flag_valid),
    .flag_count     (flag_count),
    .flag_unity     (flag_unity),
    .window_tf      (tf_next),
    .window_coef    (active_coef),
    .knee           (global_cfg.knee),
    .peak           (global_cfg.peak),
    .luma           (global_cfg.luma),
    .hist_eng_rd    (hist_rd),
    .hist_eng_all   (hist_all),
    .hist_eng_bank  (hist_bank),
    .hist_eng_addr  (hist_addr),
    .hist_eng_rdata (hist0_rdata),
    .knot_eng_rd    (curve_rd),
    .knot_eng_wr    (curve_wr),
    .knot_eng_all   (curve_all),
    .knot_eng_bank  (curve_bank),
    .knot_eng_addr  (curve_addr),
    .knot_eng_wdata (curve_wdata),
    .knot_eng_rdata (curve_rdata),
    .out_rgb        (lane0_rgb),
    .out_win        (lane0_win)
  );

  tmn_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .pair_rgb       (pair_rgb1),
    .pair_win       (pair_win1),
    .flag_valid     (flag_valid),
    .flag_count     (flag_count),
    .flag_unity     (flag_unity),
    .window_tf      (active_tf),
    .window_coef    (active_coef),
    .knee           (global_cfg.knee),
    .peak           (global_cfg.peak),
    .luma           (global_cfg.luma),
    .hist_eng_rd    (hist_rd),
    .hist_eng_all   (hist_all),
    .hist_eng_bank  (hist_bank),
    .hist_eng_addr  (hist_addr),
    .hist_eng_rdata (hist1_rdata),
    .knot_eng_rd    (1'b0),
    .knot_eng_wr    (curve_wr),
    .knot_eng_all   (curve_all),
    .knot_eng_bank  (curve_bank),
    .knot_eng_addr  (curve_addr),
    .knot_eng_wdata (curve_wdata),
    // The engine reads old values from lane 0 only.
    /* verilator lint_off PINCONNECTEMPTY */
    .knot_eng_rdata (),
    /* verilator lint_on PINCONNECTEMPTY */
    .out_rgb        (lane1_rgb),
    .out_win        (lane1_win)
  );

  // valid and markers beside the lanes, stages 1 to 31
  logic       out_valid;
  logic       out_sof;
  logic       out_eol;
  logic       out_eof;

  tmn_delay #(
    .WIDTH (1),
    .DEPTH (30),
    .RESET (1'b1)
  ) u_valid (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (flag_valid),
    .data_out (out_valid)
  );

  tmn_delay #(
    .WIDTH (3),
    .DEPTH (31)
  ) u_markers (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({pair_sof, pair_eol, pair_eof}),
    .data_out ({out_sof, out_eol, out_eof})
  );

  // output register, stage 32
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
    end else begin
      pix_out_valid <= out_valid;
    end
  end

  // Data and markers have no reset of their own. They are zeroed with the
  // valid bit, which includes the first reset edge, where the delay line may
  // still present a valid pair.
  logic out_keep;

  assign out_keep = out_valid & rst_n;

  always_ff @(posedge clk) begin
    pix_out_sof <= out_keep & out_sof;
    pix_out_eol <= out_keep & out_eol;
    pix_out_eof <= out_keep & out_eof;
    pix_out_rgb0 <= out_keep ? lane0_rgb : 30'd0;
    pix_out_rgb1 <= out_keep ? lane1_rgb : 30'd0;
    pix_out_win0 <= out_keep ? lane0_win : 4'd0;
    pix_out_win1 <= out_keep ? lane1_win : 4'd0;
  end

endmodule
