// Register file. Software writes the staged set on clk_cfg and then sets
// CTRL.update. The request is a toggle on clk_cfg answered by a toggle on clk,
// so both clocks see the same pending level, and the whole staged set is
// copied into the active set at the edge after the first sof pair in stage 0
// while the request is pending. Status and interrupt flags live on clk, where
// the engine's one-cycle pulses are seen, and a write reaches them only at the
// core edge that is also the clk_cfg edge accepting it.
module tmn_regs
  import tmn_pkg::*;
(
  input  logic                      clk,
  input  logic                      clk_cfg,
  input  logic                      cfg_enable,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      reg_wr,
  input  logic [11:2]               reg_wr_addr,
  input  logic [23:0]               reg_wr_data,
  input  logic [2:0]                reg_wr_strb,
  input  logic [11:2]               reg_rd_addr,
  output logic [31:0]               reg_rd_data,

  input  logic                      sof_next,
  // The copy condition itself, which only the assertion below reads.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      sof_pair,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      init_done,
  input  logic                      busy,
  input  logic                      done_pulse,
  input  logic                      overrun_pulse,

  output window_cfg_t [WINDOWS-1:0] win_cfg,
  output global_cfg_t               global_cfg,
  output logic [WINDOWS-1:0][1:0]   tf_next,
  output logic                      cfg_irq
);

  localparam logic [31:0] ID_VALUE = 32'h544D4E01;

  // reset values
  localparam logic [23:0]      RESET_PEAK = 24'd1677722;
  localparam logic [23:0]      RESET_BLACK = 24'd84;
  localparam logic [23:0]      RESET_KNEE = 24'd1258291;
  localparam logic [47:0]      RESET_LUMA = {16'd591, 16'd5859, 16'd1742};
  localparam logic [1:0]       RESET_TF = 2'd0;
  localparam logic [6:0]       RESET_CLIP = 7'd4;
  localparam logic [3:0]       RESET_TAU = 4'd4;
  localparam logic [143:0]     RESET_COEF = {
    16'd8192, 16'd0, 16'd0, 16'd0, 16'd8192, 16'd0, 16'd0, 16'd0, 16'd8192
  };

  // word addresses
  localparam logic [3:0] WORD_ID = 4'd0;
  localparam logic [3:0] WORD_CTRL = 4'd1;
  localparam logic [3:0] WORD_STATUS = 4'd2;
  localparam logic [3:0] WORD_IRQ_ENABLE = 4'd3;
  localparam logic [3:0] WORD_IRQ_STATUS = 4'd4;
  localparam logic [3:0] WORD_PEAK = 4'd5;
  localparam logic [3:0] WORD_BLACK = 4'd6;
  localparam logic [3:0] WORD_KNEE = 4'd7;
  localparam logic [3:0] WORD_LUMA = 4'd8;
  localparam logic [5:0] BLOCK_WINDOW = 6'd4;

  // staged set and its request, on clk_cfg
  logic                      staged_enable;
  logic [23:0]               staged_peak;
  logic [23:0]               staged_black;
  logic [23:0]               staged_knee;
  logic [2:0][15:0]          staged_luma;
  logic [WINDOWS-1:0][1:0]   staged_tf;
  logic [WINDOWS-1:0][6:0]   staged_clip;
  logic [WINDOWS-1:0][3:0]   staged_tau;
  logic [WINDOWS-1:0][8:0][15:0] staged_coef;
  logic [1:0]                irq_enable;
  logic                      update_request;
  logic                      update_ack;
  logic                      update_pending;

  // copy_q: the active set copies the staged set at the next edge (below). A write with
  // update at that edge toggles the request even though the request being copied still
  // reads as pending: the copy acknowledges the old request and the new one is taken at
  // the next sof.
  logic                      copy_q;

  assign update_pending = update_request ^ update_ack;

  // write decode
  logic                      write_global;
  logic                      write_window;
  logic [3:0]                write_index;
  logic                      write_ctrl;
  logic                      write_status;
  logic                      write_irq_enable;
  logic                      write_irq_status;
  logic                      write_peak;
  logic                      write_black;
  logic                      write_knee;
  logic [2:0]                write_luma;
  logic [WINDOWS-1:0]        write_window_cfg;
  logic [WINDOWS-1:0][8:0]   write_coef;

  assign write_global = reg_wr & (reg_wr_addr[11:6] == 6'd0);
  assign write_window = reg_wr & (reg_wr_addr[11:6] >= BLOCK_WINDOW) & (reg_wr_addr[11:6] < BLOCK_WINDOW + 6'(WINDOWS));
  assign write_index = 4'(reg_wr_addr[11:6] - BLOCK_WINDOW);

  assign write_ctrl = write_global & (reg_wr_addr[5:2] == WORD_CTRL);
  assign write_status = write_global & (reg_wr_addr[5:2] == WORD_STATUS);
  assign write_irq_enable = write_global & (reg_wr_addr[5:2] == WORD_IRQ_ENABLE);
  assign write_irq_status = write_global & (reg_wr_addr[5:2] == WORD_IRQ_STATUS);
  assign write_peak = write_global & (reg_wr_addr[5:2] == WORD_PEAK);
  assign write_black = write_global & (reg_wr_addr[5:2] == WORD_BLACK);
  assign write_knee = write_global & (reg_wr_addr[5:2] == WORD_KNEE);

  for (genvar c = 0; c < 3; c++) begin : g_write_luma
    assign write_luma[c] = write_global & (reg_wr_addr[5:2] == WORD_LUMA + 4'(c));
  end

  for (genvar w = 0; w < WINDOWS; w++) begin : g_write_window
    assign write_window_cfg[w] = write_window & (write_index == 4'(w)) & (reg_wr_addr[5:2] == 4'd0);
    for (genvar n = 0; n < 9; n++) begin : g_coef
      assign write_coef[w][n] = write_window & (write_index == 4'(w)) & (reg_wr_addr[5:2] == 4'(n + 1));
    end
  end

  // The reset a core cycle late. It resets the staged set and, through its copy below,
  // opens the active set's gate, so that those 2,600 registers each see it from a
  // register, with a whole cycle to spread across the strip. The shortest reset covers
  // several clk_cfg edges, and no write reaches the staged set in the first clk_cfg
  // cycle after a reset.
  logic reset_q;

  (* keep *) always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // A copy of reset_q for the two gate enables and the update handshake. reset_q itself
  // reaches the 2,600 staged registers through a buffer tree, and at global route the
  // staged gate's enable came at the end of that tree (run 009). Both are kept, since
  // synthesis otherwise merges the two into one register (run 011).
  logic reset_gate_q;

  (* keep *) always_ff @(posedge clk) begin
    reset_gate_q <= ~rst_n;
  end

  always @(posedge clk) begin
    assert (reset_gate_q == reset_q);
  end

  // The staged set is clocked only for a write or a reset, at clk_cfg edges. Its gate
  // takes clk itself and opens in the core cycles that end with a clk_cfg edge, so
  // that it sits one gate from the clock root like every other gate: behind the
  // clk_cfg gate, its registers were clocked 660 ps after the rest (run 008).
  logic staged_open;
  logic staged_clk;

  assign staged_open = cfg_enable & (reg_wr | reset_gate_q);

  tmn_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (staged_open),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  // Every edge that this gate passes is a clk_cfg edge, since cfg_enable is the clk_cfg
  // gate's own enable. The functional constraints rest on this: they give the paths from
  // the staged set and the interrupt enables to clk_cfg registers a whole clk_cfg period.
  always @(posedge clk) begin
    assert (!staged_open || cfg_enable);
  end

  always_ff @(posedge staged_clk) begin
    if (reset_q) begin
      staged_enable <= 1'b0;
      irq_enable <= 2'b00;
      update_request <= 1'b0;
    end else begin
      if (write_ctrl & reg_wr_strb[0]) begin
        staged_enable <= reg_wr_data[0];
      end
      if (write_ctrl & reg_wr_strb[0] & reg_wr_data[1] & (~update_pending | copy_q)) begin
        update_request <= ~update_request;
      end
      if (write_irq_enable & reg_wr_strb[0]) begin
        irq_enable <= reg_wr_data[1:0];
      end
    end
  end

  // Byte lanes are written one by one under the strobes.
  for (genvar b = 0; b < 3; b++) begin : g_staged_level
    always_ff @(posedge staged_clk) begin
      if (reset_q) begin
        staged_peak[8*b +: 8] <= RESET_PEAK[8*b +: 8];
        staged_black[8*b +: 8] <= RESET_BLACK[8*b +: 8];
        staged_knee[8*b +: 8] <= RESET_KNEE[8*b +: 8];
      end else begin
        if (write_peak & reg_wr_strb[b]) begin
          staged_peak[8*b +: 8] <= reg_wr_data[8*b +: 8];
        end
        if (write_black & reg_wr_strb[b]) begin
          staged_black[8*b +: 8] <= reg_wr_data[8*b +: 8];
        end
        if (write_knee & reg_wr_strb[b]) begin
          staged_knee[8*b +: 8] <= reg_wr_data[8*b +: 8];
        end
      end
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_staged_luma
    for (genvar b = 0; b < 2; b++) begin : g_byte
      always_ff @(posedge staged_clk) begin
        if (reset_q) begin
          staged_luma[c][8*b +: 8] <= RESET_LUMA[16*c + 8*b +: 8];
        end else if (write_luma[c] & reg_wr_strb[b]) begin
          staged_luma[c][8*b +: 8] <= reg_wr_data[8*b +: 8];
        end
      end
    end
  end

  for (genvar w = 0; w < WINDOWS; w++) begin : g_staged_window
    always_ff @(posedge staged_clk) begin
      if (reset_q) begin
        staged_tf[w] <= RESET_TF;
        staged_clip[w] <= RESET_CLIP;
        staged_tau[w] <= RESET_TAU;
      end else begin
        if (write_window_cfg[w] & reg_wr_strb[0]) begin
          staged_tf[w] <= reg_wr_data[1:0];
        end
        if (write_window_cfg[w] & reg_wr_strb[1]) begin
          staged_clip[w] <= reg_wr_data[14:8];
        end
        if (write_window_cfg[w] & reg_wr_strb[2]) begin
          staged_tau[w] <= reg_wr_data[19:16];
        end
      end
    end

    for (genvar n = 0; n < 9; n++) begin : g_coef
      for (genvar b = 0; b < 2; b++) begin : g_byte
        always_ff @(posedge staged_clk) begin
          if (reset_q) begin
            staged_coef[w][n][8*b +: 8] <= RESET_COEF[16*n + 8*b +: 8];
          end else if (write_coef[w][n] & reg_wr_strb[b]) begin
            staged_coef[w][n][8*b +: 8] <= reg_wr_data[8*b +: 8];
          end
        end
      end
    end
  end

  // staged set in the active set's form
  window_cfg_t [WINDOWS-1:0] staged_window;
  global_cfg_t               staged_global;

  assign staged_global = {staged_enable, staged_peak, staged_black, staged_knee, staged_luma};

  for (genvar w = 0; w < WINDOWS; w++) begin : g_staged_cfg
    assign staged_window[w] = {staged_tf[w], staged_clip[w], staged_tau[w], staged_coef[w]};
  end

  // Active set, clocked only for a copy or a reset. The copy happens at the edge after
  // a sof pair in stage 0 while an update is pending. The gate's enable comes straight
  // from registers beside it: copy_q is that condition formed a cycle ahead, from the
  // pixel ports (which load stage 0) and from the next values of the request and its
  // acknowledge, and reset_gate_q is the reset a cycle late.
  logic copy;
  logic copy_next;
  logic request_next;
  logic ack_next;
  logic active_clk;

  always_comb begin
    request_next = update_request;
    if (cfg_enable) begin
      if (reset_gate_q) begin
        request_next = 1'b0;
      end else if (reg_wr & write_ctrl & reg_wr_strb[0] & reg_wr_data[1] & (~update_pending | copy_q)) begin
        request_next = ~update_request;
      end
    end
  end

  assign ack_next = (copy_q | reset_gate_q) ? update_request : update_ack;
  assign copy_next = rst_n & sof_next & (request_next ^ ack_next);

  always_ff @(posedge clk) begin
    copy_q <= copy_next;
  end

  assign copy = copy_q;

  tmn_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (copy_q | reset_gate_q),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  // copy_q is the copy condition of the cycle, sof_pair & update_pending, out of reset.
  always @(posedge clk) begin
    if (rst_n && !reset_q) begin
      assert (copy_q == (sof_pair & update_pending));
    end
  end

  // The gate opens only for a copy or a reset, so these registers need no
  // enable. They have no reset either: the gate stays open from the cycle after
  // rst_n falls to the cycle after it rises, and they load the staged set, which
  // is reset on clk_cfg well before the shortest reset ends and not written in
  // the first cycle after it.
  always_ff @(posedge active_clk) begin
    win_cfg <= staged_window;
    global_cfg <= staged_global;
    update_ack <= update_request;
  end

  // Lane 0 presents the transfer function to its linearizer in stage 0, so it
  // takes the value that the active set holds from the next edge on.
  for (genvar w = 0; w < WINDOWS; w++) begin : g_tf_next
    assign tf_next[w] = copy ? staged_tf[w] : win_cfg[w].tf;
  end

  // status and interrupt flags
  logic        core_write;
  logic [1:0]  irq_event;
  logic [1:0]  event_previous;
  logic [1:0]  irq_clear;
  logic        overrun_clear;
  logic [1:0]  irq_status;
  logic        overrun_flag;
  logic [15:0] frames;

  assign core_write = reg_wr & cfg_enable;
  assign irq_event = {overrun_pulse, done_pulse};

  // A clear loses to an event in either core cycle of its clk_cfg cycle.
  assign irq_clear = {2{core_write & write_irq_status & reg_wr_strb[0]}} & reg_wr_data[1:0] & ~event_previous;
  assign overrun_clear = core_write & write_status & reg_wr_strb[0] & reg_wr_data[2] & ~event_previous[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 2'b00;
      overrun_flag <= 1'b0;
      frames <= 16'd0;
      event_previous <= 2'b00;
    end else begin
      irq_status <= irq_event | (irq_status & ~irq_clear);
      overrun_flag <= overrun_pulse | (overrun_flag & ~overrun_clear);
      frames <= frames + 16'(done_pulse);
      event_previous <= irq_event;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      cfg_irq <= 1'b0;
    end else begin
      cfg_irq <= |(irq_status & irq_enable);
    end
  end

  // Read mux. CTRL, STATUS and IRQ_STATUS carry flags launched on clk, which have one
  // core cycle to the clk_cfg edge that takes the read data. Their words therefore join
  // the mux at its last level, behind selects decoded from the registered address, and
  // every other word, on clk_cfg alone, goes through the rest of the mux first.
  logic       read_global;
  logic       read_window;
  logic [3:0] read_index;
  logic [8:0][15:0] read_coef;
  logic       read_ctrl;
  logic       read_status;
  logic       read_irq_status;
  logic [31:0] core_word;
  logic [31:0] cfg_word;

  assign read_global = reg_rd_addr[11:6] == 6'd0;
  assign read_window = (reg_rd_addr[11:6] >= BLOCK_WINDOW) & (reg_rd_addr[11:6] < BLOCK_WINDOW + 6'(WINDOWS));
  assign read_index = 4'(reg_rd_addr[11:6] - BLOCK_WINDOW);
  assign read_coef = staged_coef[read_index];
  assign read_ctrl = read_global & (reg_rd_addr[5:2] == WORD_CTRL);
  assign read_status = read_global & (reg_rd_addr[5:2] == WORD_STATUS);
  assign read_irq_status = read_global & (reg_rd_addr[5:2] == WORD_IRQ_STATUS);

  assign core_word = ({30'd0, update_pending, staged_enable} & {32{read_ctrl}})
                   | ({frames, 13'd0, overrun_flag, busy, init_done} & {32{read_status}})
                   | ({30'd0, irq_status} & {32{read_irq_status}});

  always_comb begin
    cfg_word = 32'd0;
    if (read_global) begin
      case (reg_rd_addr[5:2])
        WORD_ID:          cfg_word = ID_VALUE;
        WORD_IRQ_ENABLE:  cfg_word = {30'd0, irq_enable};
        WORD_PEAK:        cfg_word = {8'd0, staged_peak};
        WORD_BLACK:       cfg_word = {8'd0, staged_black};
        WORD_KNEE:        cfg_word = {8'd0, staged_knee};
        WORD_LUMA:        cfg_word = {16'd0, staged_luma[0]};
        WORD_LUMA + 4'd1: cfg_word = {16'd0, staged_luma[1]};
        WORD_LUMA + 4'd2: cfg_word = {16'd0, staged_luma[2]};
        default:          cfg_word = 32'd0;
      endcase
    end
    if (read_window) begin
      if (reg_rd_addr[5:2] == 4'd0) begin
        cfg_word = {12'd0, staged_tau[read_index], 1'b0, staged_clip[read_index], 6'd0, staged_tf[read_index]};
      end
      for (int n = 0; n < 9; n++) begin
        if (reg_rd_addr[5:2] == 4'(n + 1)) begin
          cfg_word = {16'd0, read_coef[n]};
        end
      end
    end
  end

  assign reg_rd_data = core_word | cfg_word;

endmodule
