// Checking model and stimulus of the top-level testbench
package tmn_tb_pkg;

  import tmn_pkg::*;
  import tmn_ref_pkg::*;

  localparam int LATENCY = 32;
  localparam int ENGINE_DELAY = 20;
  localparam int ENGINE_DONE = 4368;
  localparam int INIT_DONE = 264;
  localparam int INIT_LIMIT = 600;
  localparam int RESET_CYCLES = 16;
  localparam int FRAME_GAP = 8192;
  localparam int MIN_GAP = 32;

  // Tolerances where the documents leave the exact cycle open
  localparam int UPDATE_WINDOW = 4;
  localparam int STATUS_LAG = 6;
  localparam int IRQ_LAG = 8;
  localparam int IRQ_DELAY_LIMIT = 4;
  localparam int AXI_TIMEOUT = 64;

  localparam int MAX_ERRORS = 20;
  localparam int HISTORY = 32;

  localparam logic [31:0] ID_VALUE = 32'h544D_4E01;
  localparam logic [23:0] PEAK_DEFAULT = 24'd1677722;
  localparam logic [23:0] BLACK_DEFAULT = 24'd84;
  localparam logic [23:0] KNEE_DEFAULT = 24'd1258291;
  localparam logic [9:0] PEAK_DEFAULT_CODE = 10'd769;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_PEAK = 12'h014;
  localparam logic [11:0] ADDR_BLACK = 12'h018;
  localparam logic [11:0] ADDR_KNEE = 12'h01C;
  localparam logic [11:0] ADDR_LUMA = 12'h020;

  // Matrices in s2.13
  localparam int IDENTITY [9] = '{8192, 0, 0, 0, 8192, 0, 0, 0, 8192};
  localparam int BT2020_TO_BT709 [9] = '{13603, -4814, -596, -1021, 9281, -68, -149, -824, 9164};
  localparam int BT709_TO_BT2020 [9] = '{5140, 2698, 355, 566, 7533, 93, 134, 721, 7337};
  localparam int EXTREME [9] = '{32767, -32768, 32767, -32768, 32767, -32768, 32767, 32767, 32767};

  localparam int MIXED_CLIP [16] = '{4, 8, 16, 64, 2, 127, 32, 4, 0, 12, 64, 6, 24, 3, 48, 96};
  localparam int MIXED_TAU [16] = '{0, 1, 2, 4, 8, 15, 3, 0, 1, 2, 5, 0, 4, 2, 1, 0};

  typedef struct packed {
    logic        valid;
    logic        sof;
    logic        eol;
    logic        eof;
    logic [29:0] rgb0;
    logic [29:0] rgb1;
    logic [3:0]  win0;
    logic [3:0]  win1;
  } pair_t;

  typedef struct packed {
    global_cfg_t            g;
    window_cfg_t [15:0]     w;
  } set_t;

  typedef struct {
    longint      cycle;
    pair_t       pair;
    int          frame;
    bit          uncertain;
    logic [29:0] expect0;
    logic [29:0] expect1;
    logic [29:0] other0;
    logic [29:0] other1;
    bit          default_peak;
    bit          other_default_peak;
    logic [31:0] word0;
    logic [31:0] word1;
    window_cfg_t setting0;
    window_cfg_t setting1;
    global_cfg_t global_setting;
  } expect_t;

  typedef struct packed {
    logic        update;
    logic        update_unknown;
    logic [31:0] status;
    logic [31:0] status_unknown;
    logic [1:0]  irq_status;
    logic        irq;
  } history_t;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strb;
    longint      not_before;
    int          data_delay;
  } write_op_t;

  typedef struct {
    logic [11:0] address;
    longint      not_before;
  } read_op_t;

  localparam int KIND_SCENE = 0;
  localparam int KIND_RANDOM = 1;
  localparam int KIND_SWEEP = 2;
  localparam int KIND_STEP = 3;

  typedef struct packed {
    pair_t       pix;
    logic        awready;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        irq;
    logic [7:0]  scan_out;
  } dut_out_t;

  typedef struct packed {
    logic        rst_n;
    pair_t       pix;
    logic [11:0] awaddr;
    logic        awvalid;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        wvalid;
    logic        bready;
    logic [11:0] araddr;
    logic        arvalid;
    logic        rready;
    logic [7:0]  scan_in;
  } dut_in_t;

  function automatic window_cfg_t window_setting(int tf, int clip_ratio, int tau, int matrix [9]);
    window_cfg_t w;
    w.tf = 2'(tf);
    w.clip_ratio = 7'(clip_ratio);
    w.tau = 4'(tau);
    for (int n = 0; n < 9; n++) begin
      w.coef[n] = 16'(matrix[n]);
    end
    return w;
  endfunction

  function automatic set_t default_set();
    set_t s;
    s.g.enable = 1'b0;
    s.g.peak = PEAK_DEFAULT;
    s.g.black = BLACK_DEFAULT;
    s.g.knee = KNEE_DEFAULT;
    s.g.luma[0] = 16'd1742;
    s.g.luma[1] = 16'd5859;
    s.g.luma[2] = 16'd591;
    for (int w = 0; w < 16; w++) begin
      s.w[w] = window_setting(0, 4, 4, IDENTITY);
    end
    return s;
  endfunction

  function automatic set_t mixed_set(bit enable);
    set_t s;
    int mild [9];
    s = default_set();
    s.g.enable = enable;
    for (int w = 0; w < 16; w++) begin
      for (int n = 0; n < 9; n++) begin
        mild[n] = (n % 4 == 0) ? $urandom_range(7000, 9400) : int'($urandom_range(0, 1600)) - 800;
      end
      case (w / 4)
        0: s.w[w] = window_setting(w % 4, MIXED_CLIP[w], MIXED_TAU[w], IDENTITY);
        1: s.w[w] = window_setting(w % 4, MIXED_CLIP[w], MIXED_TAU[w], BT2020_TO_BT709);
        2: s.w[w] = window_setting(w % 4, MIXED_CLIP[w], MIXED_TAU[w], BT709_TO_BT2020);
        default: s.w[w] = window_setting(w % 4, MIXED_CLIP[w], MIXED_TAU[w], mild);
      endcase
    end
    return s;
  endfunction

  // Any coefficient value, any luminance row if asked, and levels spread over their whole range
  function automatic set_t random_set(bit random_luma);
    set_t s;
    s = default_set();
    s.g.enable = 1'b1;
    s.g.peak = 24'($urandom_range(24'h10_0000, 24'hFF_FFFF));
    s.g.knee = 24'($urandom_range(int'(s.g.peak) / 2, 24'hFF_FFFF));
    s.g.black = 24'($urandom_range(0, 2000));
    if (random_luma) begin
      for (int i = 0; i < 3; i++) s.g.luma[i] = 16'($urandom);
    end
    for (int w = 0; w < 16; w++) begin
      s.w[w].tf = 2'($urandom);
      s.w[w].clip_ratio = 7'($urandom);
      s.w[w].tau = 4'($urandom_range(0, 3));
      for (int n = 0; n < 9; n++) s.w[w].coef[n] = 16'($urandom);
    end
    return s;
  endfunction

  function automatic logic [31:0] window_config_word(window_cfg_t w);
    return {12'd0, w.tau, 1'b0, w.clip_ratio, 6'd0, w.tf};
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] mask;
    mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    return (old & ~mask) | (data & mask);
  endfunction

  function automatic pair_t random_pair();
    pair_t p;
    p = 72'({$urandom, $urandom, $urandom});
    return p;
  endfunction

  function automatic logic [29:0] grey(int code);
    logic [9:0] c;
    c = 10'(code);
    return {c, c, c};
  endfunction

  function automatic int clamp_code(int value);
    if (value < 0) return 0;
    if (value > 1023) return 1023;
    return value;
  endfunction

  class tmn_bench;

    // Run settings
    string  test_name;
    int     seed;
    real    period_ns;
    int     period_ps;
    int     fabric_parity;
    longint fabric_origin_ps;
    longint cycle_limit;

    // Checking state
    int     errors;
    bit     rst_drive;
    int     reset_left;
    bit     in_reset;
    bit     reset_seen;
    bit     reset_ring [HISTORY];
    longint reset_end;
    bit     edge_check_on;
    bit     scan_check;
    bit     junk_idle;
    bit     full_rate;

    // Pixel source and scoreboard
    pair_t   source_queue [$];
    pair_t   pair_drive;
    expect_t expect_queue [$];
    longint  input_cycles [$];
    longint  latency_seen;
    bit      latency_known;
    longint  frame_cycles;
    longint  output_pixels;
    int      frame_id;
    int      frame_choice [int];
    bit      in_frame;
    longint  sof_cycle;
    longint  eof_cycle;
    int      max_code_default_peak;
    int      wall_checks;
    int      updates_at_sof;
    int      updates_after_sof;
    int      updates_uncertain;
    int      wall_window;

    // Register model
    set_t        staged;
    set_t        active;
    set_t        other;
    bit          uncertain;
    int          uncertain_frame;
    bit          update_pending;
    longint      update_cycle;
    longint      update_write_edge;
    bit          exact_update;
    logic [1:0]  irq_enable;
    logic [1:0]  irq_status;
    logic        overrun_flag;
    logic [15:0] frame_count;
    history_t    history [HISTORY];

    // Engine model
    bit          engine_busy;
    longint      engine_start;
    longint      engine_eof;
    longint      init_cycle;
    logic [31:0] histogram [2][16][64];
    logic [31:0] curve [16][256];
    bit          stale [16];
    int          overrun_count;
    int          run_count;

    // Curve update measurement
    bit          measure_pending;
    longint      measure_eof;
    longint      measure_done;
    longint      curve_update_max;
    bit          curve_update_known;

    // AXI master
    write_op_t   write_queue [$];
    read_op_t    read_queue [$];
    write_op_t   write_current;
    read_op_t    read_current;
    bit          write_presented;
    bit          read_presented;
    bit          write_taken;
    bit          read_taken;
    int          data_delay_left;
    int          write_wait;
    int          read_wait;
    int          response_wait;
    bit          response_due;
    bit          data_due;
    longint      read_edge;
    logic [11:0] read_address;
    logic [31:0] read_exact;
    bit          read_seen;
    logic [31:0] read_data;
    logic [31:0] read_results [$];
    longint      read_result_edges [$];
    int          bready_percent;
    int          rready_percent;
    bit          axi_junk;
    bit          irq_observed;
    int          writes_done;

    // Grey-level lookup of the identity window at the default luminance row, [tf][code]
    logic [5:0]  grey_bin [3][1024];
    logic [7:0]  grey_knot [3][1024];

    // Scene content
    int          scene_level [16];
    int          scene_spread [16];
    int          scene_tint [16][3];

    // Port values of the current cycle
    dut_out_t    seen_out;
    dut_in_t     drive;
    longint      now_cycle;
    bit          verbose;


    function void fail(string message);
      errors++;
      if (errors <= MAX_ERRORS) begin
        $display("ERROR cycle %0d: %s", now_cycle, message);
      end
    endfunction

    function string setting_text(window_cfg_t w);
      string text;
      text = $sformatf("tf %0d clip %0d tau %0d matrix", w.tf, w.clip_ratio, w.tau);
      for (int n = 0; n < 9; n++) text = {text, $sformatf(" %0d", $signed(w.coef[n]))};
      return text;
    endfunction

    function string global_text(global_cfg_t g);
      return $sformatf("enable %0d peak %0d black %0d knee %0d luma %0d %0d %0d", g.enable, g.peak, g.black, g.knee,
                       $signed(g.luma[0]), $signed(g.luma[1]), $signed(g.luma[2]));
    endfunction

    function string pair_text(pair_t p);
      return $sformatf("valid %0d sof %0d eol %0d eof %0d rgb0 %08h rgb1 %08h win0 %0d win1 %0d",
                       p.valid, p.sof, p.eol, p.eof, p.rgb0, p.rgb1, p.win0, p.win1);
    endfunction

    function bit fabric_edge(longint edge_number);
      return ((edge_number + 1 + longint'(fabric_parity)) % 2) == 0;
    endfunction

    // Value of a register as the staged model reads it; the engine-side bits come from the history
    function logic [31:0] register_value(logic [11:0] address);
      logic [11:0] a;
      int offset;
      int w;
      a = {address[11:2], 2'b00};
      case (a)
        ADDR_ID: return ID_VALUE;
        ADDR_CTRL: return {30'd0, update_pending, staged.g.enable};
        ADDR_STATUS: return {frame_count, 13'd0, overrun_flag, 1'b0, 1'b0};
        ADDR_IRQ_ENABLE: return {30'd0, irq_enable};
        ADDR_IRQ_STATUS: return {30'd0, irq_status};
        ADDR_PEAK: return {8'd0, staged.g.peak};
        ADDR_BLACK: return {8'd0, staged.g.black};
        ADDR_KNEE: return {8'd0, staged.g.knee};
        ADDR_LUMA: return {16'd0, staged.g.luma[0]};
        ADDR_LUMA + 12'd4: return {16'd0, staged.g.luma[1]};
        ADDR_LUMA + 12'd8: return {16'd0, staged.g.luma[2]};
        default: begin
          if (a >= 12'h100 && a < 12'h500) begin
            w = int'(a - 12'h100) / 64;
            offset = int'(a - 12'h100) % 64;
            if (offset == 0) return window_config_word(staged.w[w]);
            if (offset <= 36) return {16'd0, staged.w[w].coef[(offset - 4) / 4]};
          end
          return 32'd0;
        end
      endcase
    endfunction

    function void register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strb, longint edge_cycle);
      logic [11:0] a;
      logic [31:0] value;
      int offset;
      int w;
      a = {address[11:2], 2'b00};
      value = merge(register_value(a), data, strb);
      case (a)
        ADDR_CTRL: begin
          if (strb[0]) begin
            staged.g.enable = data[0];
            if (data[1]) begin
              update_write_edge = edge_cycle;
              request_update(edge_cycle);
            end
          end
        end
        ADDR_STATUS: begin
          if (strb[0] && data[2]) overrun_flag = 1'b0;
        end
        ADDR_IRQ_ENABLE: irq_enable = value[1:0];
        ADDR_IRQ_STATUS: begin
          if (strb[0]) irq_status = irq_status & ~data[1:0];
        end
        ADDR_PEAK: staged.g.peak = value[23:0];
        ADDR_BLACK: staged.g.black = value[23:0];
        ADDR_KNEE: staged.g.knee = value[23:0];
        ADDR_LUMA: staged.g.luma[0] = value[15:0];
        ADDR_LUMA + 12'd4: staged.g.luma[1] = value[15:0];
        ADDR_LUMA + 12'd8: staged.g.luma[2] = value[15:0];
        default: begin
          if (a >= 12'h100 && a < 12'h500) begin
            w = int'(a - 12'h100) / 64;
            offset = int'(a - 12'h100) % 64;
            if (offset == 0) begin
              staged.w[w].tf = value[1:0];
              staged.w[w].clip_ratio = value[14:8];
              staged.w[w].tau = value[19:16];
            end else if (offset <= 36) begin
              staged.w[w].coef[(offset - 4) / 4] = value[15:0];
            end
          end
        end
      endcase
    endfunction

    // An update written within UPDATE_WINDOW cycles of a sof may be taken at that sof or the next. With exact_update
    // one accepted at or before the edge that captures the sof pair is taken at that sof, and a later one at the next.
    function void request_update(longint edge_cycle);
      if (update_pending) return;
      update_pending = 1'b1;
      update_cycle = edge_cycle;
      if (in_frame && !uncertain && !exact_update && edge_cycle - sof_cycle <= UPDATE_WINDOW) begin
        updates_uncertain++;
        uncertain = 1'b1;
        uncertain_frame = frame_id;
        other = staged;
        frame_choice[frame_id] = -1;
        foreach (expect_queue[i]) begin
          expect_t e;
          e = expect_queue[i];
          if (e.frame == frame_id) begin
            repredict(e);
            expect_queue[i] = e;
          end
        end
      end
    endfunction

    function void settle_update(int choice);
      if (choice == 1) updates_at_sof++;
      else updates_after_sof++;
      if (verbose) begin
        $display("update accepted at edge %0d, sof in cycle %0d: taken %s", update_cycle, sof_cycle,
                 (choice == 1) ? "at that sof" : "at the next");
      end
      if (choice == 1) begin
        active = other;
        update_pending = 1'b0;
      end
      uncertain = 1'b0;
    endfunction

    function void reset_model();
      staged = default_set();
      active = default_set();
      other = default_set();
      uncertain = 1'b0;
      update_pending = 1'b0;
      update_write_edge = -1;
      irq_enable = 2'd0;
      irq_status = 2'd0;
      overrun_flag = 1'b0;
      frame_count = 16'd0;
      engine_busy = 1'b0;
      measure_pending = 1'b0;
      in_frame = 1'b0;
      init_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int lane = 0; lane < 2; lane++) begin
        for (int w = 0; w < 16; w++) begin
          for (int b = 0; b < 64; b++) histogram[lane][w][b] = 32'd0;
        end
      end
      for (int w = 0; w < 16; w++) begin
        stale[w] = 1'b0;
        for (int k = 0; k < 256; k++) curve[w][k] = REF_UNITY_KNOT;
      end
    endfunction

    function void finish_run(longint now, bit cut);
      int stop;
      int cleared;
      int written;
      bit was_stale;
      bit skip;
      logic [31:0] h [64];
      logic [31:0] old_knots [256];
      logic [31:0] new_knots [256];
      longint sum;
      if (uncertain) fail("testbench: engine run while the register set is still uncertain");
      stop = cut ? int'(now - engine_start) : ENGINE_DONE;
      if (verbose) $display("cycle %0d: engine run from eof %0d %s at t = %0d", now, engine_eof, cut ? "cut" : "done", stop);
      for (int w = 0; w < 16; w++) begin
        cleared = ref_hist_words_cleared(w, stop);
        if (cleared < 32) begin
          if (cleared > 0) stale[w] = 1'b1;
          for (int b = 0; b < 2 * cleared; b++) begin
            histogram[0][w][b] = 32'd0;
            histogram[1][w][b] = 32'd0;
          end
          continue;
        end
        for (int b = 0; b < 64; b++) begin
          sum = longint'(histogram[0][w][b]) + longint'(histogram[1][w][b]);
          h[b] = (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(sum);
          histogram[0][w][b] = 32'd0;
          histogram[1][w][b] = 32'd0;
        end
        was_stale = stale[w];
        stale[w] = 1'b0;
        if (was_stale) continue;
        for (int k = 0; k < 256; k++) old_knots[k] = curve[w][k];
        ref_window(h, active.w[w].clip_ratio, active.w[w].tau, active.g.black, active.g.peak, old_knots, new_knots, skip);
        if (skip) continue;
        written = ref_curve_words_written(w, stop);
        for (int k = 0; k < 2 * written; k++) curve[w][k] = new_knots[k];
      end
      engine_busy = 1'b0;
      if (cut) begin
        overrun_flag = 1'b1;
        irq_status[1] = 1'b1;
        overrun_count++;
      end else begin
        if (irq_enable[0] && !(|(irq_status & irq_enable))) begin
          measure_pending = 1'b1;
          measure_eof = engine_eof;
          measure_done = now;
        end
        irq_status[0] = 1'b1;
        frame_count++;
        run_count++;
      end
    endfunction

    function void predict(set_t s, bit unity, logic [29:0] rgb, logic [3:0] win,
                                    output logic [29:0] out, output logic [5:0] bin, output logic [31:0] word);
      logic [2:0][25:0] color;
      logic [11:0] log;
      ref_front(rgb, s.w[win], s.g, color, log);
      word = unity ? REF_UNITY_KNOT : curve[win][log[11:4]];
      out = ref_back(color, log[3:0], word, s.g);
      bin = log[11:6];
    endfunction

    function void repredict(inout expect_t e);
      logic [5:0] bin;
      logic [31:0] word;
      bit unity;
      unity = (e.cycle - LATENCY) < init_cycle;
      e.uncertain = 1'b1;
      predict(other, unity, e.pair.rgb0, e.pair.win0, e.other0, bin, word);
      predict(other, unity, e.pair.rgb1, e.pair.win1, e.other1, bin, word);
      e.other_default_peak = other.g.peak == PEAK_DEFAULT;
      if (other.g.enable != active.g.enable || other.g.luma != active.g.luma) begin
        fail("testbench: an uncertain update would change what the histograms count");
      end
    endfunction

    function void count(int lane, logic [3:0] win, logic [5:0] bin);
      if (histogram[lane][win][bin] != 32'hFFFF_FFFF) histogram[lane][win][bin]++;
    endfunction

    function void core_cycle(longint now, pair_t p);
      expect_t e;
      logic [5:0] bin0;
      logic [5:0] bin1;
      logic [5:0] other_bin0;
      logic [5:0] other_bin1;
      logic [31:0] other_word;
      bit unity;

      if (engine_busy && now == engine_start + ENGINE_DONE) finish_run(now, 1'b0);

      if (!p.valid) begin
        if (in_frame) frame_cycles++;
        return;
      end

      if (p.sof) begin
        if (engine_busy) finish_run(now, 1'b1);
        if (uncertain) fail("testbench: a frame began before the previous update was observed");
        frame_id++;
        in_frame = 1'b1;
        sof_cycle = now;
        if (update_pending) begin
          if (exact_update || now - update_cycle > UPDATE_WINDOW) begin
            active = staged;
            update_pending = 1'b0;
          end else begin
            updates_uncertain++;
            uncertain = 1'b1;
            uncertain_frame = frame_id;
            other = staged;
            frame_choice[frame_id] = -1;
            if (other.g.enable != active.g.enable || other.g.luma != active.g.luma) begin
              fail("testbench: an uncertain update would change what the histograms count");
            end
          end
        end
      end

      if (in_frame) frame_cycles++;
      unity = now < init_cycle;
      e.cycle = now + LATENCY;
      e.pair = p;
      e.frame = in_frame ? frame_id : -1;
      e.uncertain = uncertain && in_frame;
      predict(active, unity, p.rgb0, p.win0, e.expect0, bin0, e.word0);
      predict(active, unity, p.rgb1, p.win1, e.expect1, bin1, e.word1);
      e.setting0 = active.w[p.win0];
      e.setting1 = active.w[p.win1];
      e.global_setting = active.g;
      e.default_peak = active.g.peak == PEAK_DEFAULT;
      e.other0 = e.expect0;
      e.other1 = e.expect1;
      e.other_default_peak = e.default_peak;
      if (e.uncertain) begin
        predict(other, unity, p.rgb0, p.win0, e.other0, other_bin0, other_word);
        predict(other, unity, p.rgb1, p.win1, e.other1, other_bin1, other_word);
        e.other_default_peak = other.g.peak == PEAK_DEFAULT;
        if (active.g.enable && (other_bin0 != bin0 || other_bin1 != bin1)) begin
          fail("testbench: an uncertain update would change what the histograms count");
        end
      end
      expect_queue.push_back(e);
      input_cycles.push_back(now);

      if (in_frame && !unity && active.g.enable) begin
        count(0, p.win0, bin0);
        count(1, p.win1, bin1);
      end

      if (p.eof) begin
        in_frame = 1'b0;
        eof_cycle = now;
        if (active.g.enable && !unity) begin
          engine_busy = 1'b1;
          engine_start = now + ENGINE_DELAY;
          engine_eof = now;
        end
      end
    endfunction

    function void check_pixels(longint now);
      pair_t seen;
      pair_t wanted;
      pair_t alternative;
      expect_t e;
      int choice;
      bit primary_match;
      bit other_match;
      seen = seen_out.pix;

      if (expect_queue.size() != 0 && expect_queue[0].cycle < now) begin
        fail("testbench: expected output left behind");
        void'(expect_queue.pop_front());
      end

      if (expect_queue.size() == 0 || expect_queue[0].cycle != now) begin
        if (seen != '0) fail($sformatf("output without a pair 32 cycles earlier: %s", pair_text(seen)));
      end else begin
        e = expect_queue.pop_front();
        wanted = e.pair;
        wanted.rgb0 = e.expect0;
        wanted.rgb1 = e.expect1;
        alternative = e.pair;
        alternative.rgb0 = e.other0;
        alternative.rgb1 = e.other1;
        choice = 0;
        if (e.uncertain) begin
          choice = frame_choice.exists(e.frame) ? frame_choice[e.frame] : 0;
          if (choice < 0) begin
            primary_match = seen == wanted;
            other_match = seen == alternative;
            if (primary_match && !other_match) choice = 0;
            if (other_match && !primary_match) choice = 1;
            if (choice >= 0) begin
              frame_choice[e.frame] = choice;
              if (uncertain && uncertain_frame == e.frame) settle_update(choice);
            end
          end
        end
        if (choice == 1) wanted = alternative;
        if (choice < 0) begin
          if (seen != wanted && seen != alternative) begin
            fail($sformatf("pixel mismatch (old or new set allowed)\n  expected %s\n  or       %s\n  actual   %s",
                           pair_text(wanted), pair_text(alternative), pair_text(seen)));
          end
        end else if (seen != wanted) begin
          fail($sformatf("pixel mismatch\n  expected %s\n  actual   %s\n  input    %s\n  lane 0 %s knot %08h\n  lane 1 %s knot %08h\n  global %s",
                         pair_text(wanted), pair_text(seen), pair_text(e.pair), setting_text(e.setting0), e.word0,
                         setting_text(e.setting1), e.word1, global_text(e.global_setting)));
        end
        if (choice == 0 && seen.valid) begin
          logic [9:0] peak_code;
          peak_code = ref_pq_encode(28'(e.global_setting.peak), e.global_setting.peak);
          for (int i = 0; i < 3; i++) begin
            if (seen.rgb0[10 * i +: 10] > peak_code || seen.rgb1[10 * i +: 10] > peak_code) begin
              fail($sformatf("output code above the peak's code %0d: %s", peak_code, pair_text(seen)));
            end
          end
        end
        if (wall_window >= 0 && seen.valid && e.pair.win0 == 4'(wall_window) && e.pair.rgb0 == grey(1023)) wall_checks++;
        if (wall_window >= 0 && seen.valid && e.pair.win0 == 4'(wall_window) && e.pair.rgb0 == grey(1023)
            && seen.rgb0 != {3{PEAK_DEFAULT_CODE}}) begin
          fail($sformatf("1,000 cd/m2 pixel gives %08h, not code 769 in each colour", seen.rgb0));
        end
        if ((choice == 1) ? e.other_default_peak : e.default_peak) begin
          for (int i = 0; i < 3; i++) begin
            if (int'(seen.rgb0[10 * i +: 10]) > max_code_default_peak) max_code_default_peak = int'(seen.rgb0[10 * i +: 10]);
            if (int'(seen.rgb1[10 * i +: 10]) > max_code_default_peak) max_code_default_peak = int'(seen.rgb1[10 * i +: 10]);
          end
        end
      end

      if (seen.valid) begin
        output_pixels += 2;
        if (input_cycles.size() == 0) begin
          fail("valid output with no pair left in the pipeline");
        end else begin
          longint latency;
          latency = now - input_cycles.pop_front();
          if (!latency_known) begin
            latency_seen = latency;
            latency_known = 1'b1;
          end else if (latency != latency_seen) begin
            fail($sformatf("latency %0d differs from the earlier %0d", latency, latency_seen));
          end
        end
      end
    endfunction

    function void record_history(longint now);
      history_t h;
      bit busy;
      busy = engine_busy && now >= engine_start;
      h.update = update_pending;
      h.update_unknown = uncertain;
      h.status = {frame_count, 13'd0, overrun_flag, busy, !in_reset && now >= init_cycle};
      h.status_unknown = (engine_busy && now < engine_start) ? 32'h2 : 32'h0;
      h.irq_status = irq_status;
      h.irq = |(irq_status & irq_enable);
      history[now % HISTORY] = h;
    endfunction

    function bit history_match(logic [11:0] address, logic [31:0] data, longint first, longint last);
      history_t h;
      for (longint c = first; c <= last; c++) begin
        if (c < 0) continue;
        h = history[c % HISTORY];
        case ({address[11:2], 2'b00})
          ADDR_CTRL: if (data[1] == h.update || h.update_unknown) return 1'b1;
          ADDR_STATUS: if (((data ^ h.status) & ~h.status_unknown) == 32'd0) return 1'b1;
          ADDR_IRQ_STATUS: if (data == {30'd0, h.irq_status}) return 1'b1;
          default: return 1'b0;
        endcase
      end
      return 1'b0;
    endfunction

    function bit irq_match(logic value, longint first, longint last);
      for (longint c = first; c <= last; c++) begin
        if (c < 0) continue;
        if (history[c % HISTORY].irq == value) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit axi_idle();
      return write_queue.size() == 0 && read_queue.size() == 0 && !write_presented && !read_presented
             && !response_due && !data_due;
    endfunction

    function void axi_flush();
      write_queue.delete();
      read_queue.delete();
      write_presented = 1'b0;
      read_presented = 1'b0;
      write_taken = 1'b0;
      read_taken = 1'b0;
      response_due = 1'b0;
      data_due = 1'b0;
      drive.awvalid = 1'b0;
      drive.wvalid = 1'b0;
      drive.bready = 1'b0;
      drive.arvalid = 1'b0;
      drive.rready = 1'b0;
      drive.awaddr = 12'd0;
      drive.wdata = 32'd0;
      drive.wstrb = 4'd0;
      drive.araddr = 12'd0;
    endfunction

    function void axi_sample(longint now);
      longint edge_cycle;
      bit write_handshake;
      bit read_handshake;
      bit response_handshake;
      bit data_handshake;
      logic [11:0] a;
      edge_cycle = now + 1;

      write_handshake = drive.awvalid && drive.wvalid && seen_out.awready && seen_out.wready;
      read_handshake = drive.arvalid && seen_out.arready;
      response_handshake = seen_out.bvalid && drive.bready;
      data_handshake = seen_out.rvalid && drive.rready;

      if (reset_seen && now >= 1 && reset_ring[(now - 1) % HISTORY]) begin
        if (seen_out.awready || seen_out.wready || seen_out.arready || seen_out.bvalid || seen_out.rvalid || seen_out.irq) begin
          fail($sformatf("AXI ready, valid or cfg_irq high in reset: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d irq %0d",
                         seen_out.awready, seen_out.wready, seen_out.arready, seen_out.bvalid, seen_out.rvalid, seen_out.irq));
        end
      end

      if (reset_seen && rst_drive) begin
        if (seen_out.bresp != 2'd0 || seen_out.rresp != 2'd0) fail("bresp or rresp is not OKAY");
        if (seen_out.awready != seen_out.wready) fail("awready and wready differ");
        if (seen_out.awready && !(drive.awvalid && drive.wvalid)) fail("awready without awvalid and wvalid");
        if (seen_out.arready && !drive.arvalid) fail("arready without arvalid");
        if (seen_out.awready && seen_out.bvalid) fail("write accepted while bvalid is high");
        if (seen_out.arready && seen_out.rvalid) fail("read accepted while rvalid is high");
        if (seen_out.bvalid != response_due) fail($sformatf("bvalid is %0d, expected %0d", seen_out.bvalid, response_due));
        if (seen_out.rvalid != data_due) fail($sformatf("rvalid is %0d, expected %0d", seen_out.rvalid, data_due));

        if (seen_out.rvalid && data_due) begin
          if (!read_seen) begin
            read_seen = 1'b1;
            read_data = seen_out.rdata;
            a = {read_address[11:2], 2'b00};
            if (a == ADDR_CTRL) begin
              if (seen_out.rdata[31:2] != 30'd0 || seen_out.rdata[0] != read_exact[0]
                  || !history_match(a, seen_out.rdata, read_edge - 1 - STATUS_LAG, now)) begin
                fail($sformatf("read of CTRL returned %08h, expected enable %0d", seen_out.rdata, read_exact[0]));
              end
            end else if (a == ADDR_STATUS || a == ADDR_IRQ_STATUS) begin
              if (!history_match(a, seen_out.rdata, read_edge - 1 - STATUS_LAG, now)) begin
                fail($sformatf("read of %03h returned %08h, not a value of cycles %0d to %0d (latest %08h)", a,
                               seen_out.rdata, read_edge - 1 - STATUS_LAG, now,
                               (a == ADDR_STATUS) ? history[now % HISTORY].status : {30'd0, history[now % HISTORY].irq_status}));
              end
            end else if (seen_out.rdata != read_exact) begin
              fail($sformatf("read of %03h returned %08h, expected %08h", read_address, seen_out.rdata, read_exact));
            end
          end else if (seen_out.rdata != read_data) begin
            fail("rdata changed while rvalid was high");
          end
        end

        if (seen_out.irq != irq_observed && seen_out.irq && measure_pending) begin
          curve_update_known = 1'b1;
          if (now - 1 - measure_eof > curve_update_max) curve_update_max = now - 1 - measure_eof;
          if (now - 1 - measure_done > IRQ_DELAY_LIMIT) begin
            fail($sformatf("cfg_irq rose %0d cycles after the curve-done time", now - 1 - measure_done));
          end
          measure_pending = 1'b0;
        end
        if (!irq_match(seen_out.irq, now - 1 - IRQ_LAG, now - 1)) fail($sformatf("cfg_irq is %0d", seen_out.irq));
        if (measure_pending && now - measure_done > 64) begin
          fail("no interrupt after a curve update");
          measure_pending = 1'b0;
        end

        // Waiting limits
        if (write_presented && !write_handshake) begin
          write_wait++;
          if (write_wait == AXI_TIMEOUT) fail("write not accepted");
        end
        if (read_presented && !read_handshake) begin
          read_wait++;
          if (read_wait == AXI_TIMEOUT) fail("read not accepted");
        end
        if (response_due || data_due) begin
          response_wait++;
          if (response_wait == AXI_TIMEOUT) fail("response missing");
        end
      end
      irq_observed = seen_out.irq;

      // Effects at the coming edge: a read returns the value from before a write on the same edge
      if (response_handshake && response_due) begin
        response_due = 1'b0;
        response_wait = 0;
        writes_done++;
      end
      if (data_handshake && data_due) begin
        data_due = 1'b0;
        response_wait = 0;
        read_results.push_back(read_data);
        read_result_edges.push_back(read_edge);
      end
      if (read_handshake) begin
        read_taken = 1'b1;
        data_due = 1'b1;
        read_seen = 1'b0;
        read_edge = edge_cycle;
        read_address = drive.araddr;
        read_exact = register_value(drive.araddr);
      end
      if (write_handshake) begin
        write_taken = 1'b1;
        response_due = 1'b1;
        register_write(drive.awaddr, drive.wdata, drive.wstrb, edge_cycle);
      end
    endfunction

    function void axi_drive(longint now);
      if (!rst_drive) return;

      if (write_taken) begin
        write_presented = 1'b0;
        write_taken = 1'b0;
      end
      if (!write_presented && write_queue.size() != 0 && now + 2 >= write_queue[0].not_before) begin
        write_current = write_queue.pop_front();
        write_presented = 1'b1;
        write_wait = 0;
        data_delay_left = write_current.data_delay;
      end
      drive.awvalid = write_presented;
      drive.wvalid = write_presented && data_delay_left == 0;
      if (data_delay_left > 0) data_delay_left--;
      drive.awaddr = write_presented ? write_current.address : (axi_junk ? 12'($urandom) : 12'd0);
      drive.wdata = write_presented ? write_current.data : (axi_junk ? $urandom : 32'd0);
      drive.wstrb = write_presented ? write_current.strb : (axi_junk ? 4'($urandom) : 4'd0);
      drive.bready = $urandom_range(0, 99) < bready_percent;

      if (read_taken) begin
        read_presented = 1'b0;
        read_taken = 1'b0;
      end
      if (!read_presented && read_queue.size() != 0 && now + 2 >= read_queue[0].not_before) begin
        read_current = read_queue.pop_front();
        read_presented = 1'b1;
        read_wait = 0;
      end
      drive.arvalid = read_presented;
      drive.araddr = read_presented ? read_current.address : (axi_junk ? 12'($urandom) : 12'd0);
      drive.rready = $urandom_range(0, 99) < rready_percent;
    endfunction

    // Returns the inputs for the next edge
    function dut_in_t bench_cycle(longint now, dut_out_t observed);
      bit sampled_reset;
      seen_out = observed;
      now_cycle = now;

      sampled_reset = !rst_drive;
      reset_ring[now % HISTORY] = sampled_reset;
      if (sampled_reset) begin
        if (!in_reset) begin
          in_reset = 1'b1;
          expect_queue.delete();
          input_cycles.delete();
          reset_model();
        end
        reset_seen = 1'b1;
        if (fabric_edge(now)) edge_check_on = 1'b1;
      end else if (in_reset) begin
        in_reset = 1'b0;
        reset_end = now;
        init_cycle = now + INIT_DONE;
      end

      if (reset_seen) begin
        check_pixels(now);
        if (scan_check && seen_out.scan_out != 8'd0) fail($sformatf("scan_out is %02h in function", seen_out.scan_out));
      end
      if (!in_reset) core_cycle(now, pair_drive);
      record_history(now);
      if (fabric_edge(now + 1)) axi_sample(now);

      // Reset and pixel inputs for the next edge
      if (reset_left > 0) begin
        reset_left--;
      end else begin
        rst_drive = 1'b1;
      end
      drive.rst_n = rst_drive;
      if (!rst_drive) begin
        pair_drive = random_pair();
      end else if (source_queue.size() != 0) begin
        pair_drive = source_queue.pop_front();
      end else begin
        pair_drive = junk_idle ? random_pair() : '0;
        pair_drive.valid = 1'b0;
      end
      drive.pix = pair_drive;
      drive.scan_in = 8'($urandom);

      if (fabric_edge(now)) axi_drive(now);

      if (errors >= MAX_ERRORS) begin
        $display("too many errors, stopping");
        finish_run_report();
      end
      if (now > cycle_limit) begin
        fail("watchdog: the run took too many cycles");
        finish_run_report();
      end
      return drive;
    endfunction

    function void axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strb = 4'hF,
                                      longint not_before = 0, int data_delay = 0);
      write_op_t op;
      op.address = address;
      op.data = data;
      op.strb = strb;
      op.not_before = not_before;
      op.data_delay = data_delay;
      write_queue.push_back(op);
    endfunction

    function void axi_read(logic [11:0] address, longint not_before = 0);
      read_op_t op;
      op.address = address;
      op.not_before = not_before;
      read_queue.push_back(op);
    endfunction

    // Queues writes of the staged registers that differ from the model's staged set
    function void queue_set(set_t s);
      if (s.g.peak != staged.g.peak) axi_write(ADDR_PEAK, {8'd0, s.g.peak});
      if (s.g.black != staged.g.black) axi_write(ADDR_BLACK, {8'd0, s.g.black});
      if (s.g.knee != staged.g.knee) axi_write(ADDR_KNEE, {8'd0, s.g.knee});
      for (int i = 0; i < 3; i++) begin
        if (s.g.luma[i] != staged.g.luma[i]) axi_write(ADDR_LUMA + 12'(4 * i), {16'd0, s.g.luma[i]});
      end
      for (int w = 0; w < 16; w++) begin
        if (window_config_word(s.w[w]) != window_config_word(staged.w[w])) begin
          axi_write(12'h100 + 12'(64 * w), window_config_word(s.w[w]));
        end
        for (int n = 0; n < 9; n++) begin
          if (s.w[w].coef[n] != staged.w[w].coef[n]) axi_write(12'h104 + 12'(64 * w + 4 * n), {16'd0, s.w[w].coef[n]});
        end
      end
    endfunction

    // Grey code whose knot is nearest to `knot`
    function int code_for_knot(int tf, int knot);
      int best;
      int distance;
      best = 0;
      distance = 1000;
      for (int c = 0; c < 1024; c++) begin
        if ((int'(grey_knot[tf][c]) - knot < distance) && (knot - int'(grey_knot[tf][c]) < distance)) begin
          distance = (int'(grey_knot[tf][c]) > knot) ? int'(grey_knot[tf][c]) - knot : knot - int'(grey_knot[tf][c]);
          best = c;
        end
      end
      return best;
    endfunction

    // Frame after an overrun at engine time `cut`: lane 0 probes the knots where each cut curve pass stopped
    function void push_probe_frame(int lines, int pairs, int cut);
      pair_t p;
      int probes [$];
      int written;
      new_scene();
      for (int w = 0; w < 16; w++) begin
        written = ref_curve_words_written(w, cut);
        if (written > 0 && written < 128) begin
          for (int k = 2 * written - 4; k <= 2 * written + 3; k++) begin
            if (k >= 0 && k < 256) probes.push_back(w * 256 + k);
          end
        end
      end
      for (int line = 0; line < lines; line++) begin
        for (int x = 0; x < pairs; x++) begin
          make_pair(KIND_SCENE, line, lines, x, pairs, p);
          if (probes.size() != 0 && (line * pairs + x) % 2 == 0) begin
            int probe;
            probe = probes[((line * pairs + x) / 2) % probes.size()];
            p.win0 = 4'(probe / 256);
            p.rgb0 = grey(code_for_knot(int'(active.w[probe / 256].tf == 2'd3 ? 2'd2 : active.w[probe / 256].tf), probe % 256));
          end
          mark(p, line, lines, x, pairs);
          push_pair(p, 0, 1, 1'b1);
        end
      end
    endfunction

    function int code_for_bin(int tf, int bin);
      int codes [$];
      for (int c = 0; c < 1024; c++) begin
        if (int'(grey_bin[tf][c]) == bin) codes.push_back(c);
      end
      if (codes.size() == 0) return -1;
      return codes[$urandom_range(0, codes.size() - 1)];
    endfunction

    function void fill_grey_tables();
      set_t s;
      logic [2:0][25:0] color;
      logic [11:0] log;
      s = default_set();
      for (int tf = 0; tf < 3; tf++) begin
        s.w[0] = window_setting(tf, 4, 4, IDENTITY);
        for (int c = 0; c < 1024; c++) begin
          ref_front(grey(c), s.w[0], s.g, color, log);
          grey_bin[tf][c] = log[11:6];
          grey_knot[tf][c] = log[11:4];
        end
      end
    endfunction

    // Set that the next frame's pairs will use
    function set_t next_set();
      return update_pending ? staged : active;
    endfunction

    // Distance from the nearest rounding step of one sum, a matrix row (target 0 to 2), the luminance (3) or a
    // gained component (4 to 6), and the rounded result
    function int step_distance(logic [29:0] rgb, set_t s, int w, int target, output longint result);
      logic [2:0][23:0] lin;
      logic [2:0][25:0] color;
      logic [11:0] log;
      logic [31:0] word;
      longint acc;
      int shift;
      longint rest;
      shift = 13;
      acc = 4096;
      if (target < 3) begin
        for (int j = 0; j < 3; j++) lin[j] = ref_lin(rgb[10 * (2 - j) +: 10], s.w[w].tf);
        for (int j = 0; j < 3; j++) acc += longint'($signed(s.w[w].coef[3 * target + j])) * longint'(lin[j]);
      end else begin
        ref_front(rgb, s.w[w], s.g, color, log);
        if (target == 3) begin
          for (int i = 0; i < 3; i++) acc += longint'($signed(s.g.luma[i])) * longint'($signed(color[i]));
        end else begin
          word = curve[w][log[11:4]];
          shift = 12;
          acc = longint'($signed(color[target - 4])) * longint'(ref_gain(word[31:16], word[15:0], log[3:0])) + 2048;
        end
      end
      result = acc >>> shift;
      rest = acc & ((longint'(1) << shift) - 1);
      return int'((rest < (longint'(1) << shift) - rest) ? rest : (longint'(1) << shift) - rest);
    endfunction

    // Best of many random pixels for one sum, at a random darkness. Only a sum next to a rounding step shows an
    // error in a low product bit, and a small result carries that step on to the PQ code, so small positive
    // results are preferred. A matrix row is cheap to try, so it gets more tries.
    function logic [29:0] step_pixel(int w);
      set_t s;
      int target;
      int top;
      longint limit;
      longint result;
      int distance;
      int best_distance;
      bit best_fits;
      bit fits;
      logic [29:0] rgb;
      logic [29:0] best;
      s = next_set();
      target = $urandom_range(0, 6);
      top = (1 << $urandom_range(4, 10)) - 1;
      limit = longint'(1) << $urandom_range(2, 9);
      best = '0;
      best_distance = 8192;
      best_fits = 1'b0;
      for (int i = 0; i < ((target < 3) ? 1024 : 128); i++) begin
        rgb = {10'($urandom_range(0, top)), 10'($urandom_range(0, top)), 10'($urandom_range(0, top))};
        distance = step_distance(rgb, s, w, target, result);
        fits = result > 0 && result <= limit;
        if ((fits && !best_fits) || (fits == best_fits && distance < best_distance)) begin
          best = rgb;
          best_distance = distance;
          best_fits = fits;
        end
      end
      return best;
    endfunction

    function void new_scene();
      for (int w = 0; w < 16; w++) begin
        scene_level[w] = $urandom_range(8, 1000);
        scene_spread[w] = $urandom_range(2, 160);
        for (int i = 0; i < 3; i++) scene_tint[w][i] = int'($urandom_range(0, 120)) - 60;
      end
    endfunction

    function logic [29:0] scene_pixel(int w);
      logic [29:0] rgb;
      int noise;
      noise = int'($urandom_range(0, 2 * scene_spread[w])) - scene_spread[w];
      for (int i = 0; i < 3; i++) begin
        rgb[10 * (2 - i) +: 10] = 10'(clamp_code(scene_level[w] + scene_tint[w][i] + noise + int'($urandom_range(0, 8)) - 4));
      end
      if ($urandom_range(0, 63) == 0) rgb = 30'($urandom);
      return rgb;
    endfunction

    // Pair x of a line; lane 1 carries the pixel to the right of lane 0's
    function void make_pair(int kind, int line, int lines, int x, int pairs, inout pair_t p);
      int w0;
      int w1;
      case (kind)
        KIND_SCENE: begin
          w0 = (line * 4 / lines) * 4 + (2 * x * 4 / (2 * pairs));
          w1 = (line * 4 / lines) * 4 + ((2 * x + 1) * 4 / (2 * pairs));
          if ($urandom_range(0, 15) == 0) w0 = $urandom_range(0, 15);
          if ($urandom_range(0, 15) == 0) w1 = $urandom_range(0, 15);
          p.rgb0 = scene_pixel(w0);
          p.rgb1 = scene_pixel(w1);
        end
        KIND_SWEEP: begin
          w0 = (x + line) % 16;
          w1 = (x + line + 8) % 16;
          p.rgb0 = grey(((x * 1024) / pairs + line * 37) % 1024);
          p.rgb1 = grey(((x * 1024) / pairs + line * 37 + 512 + $urandom_range(0, 15)) % 1024);
          if ($urandom_range(0, 3) == 0) p.rgb0 = 30'($urandom);
          if ($urandom_range(0, 3) == 0) p.rgb1 = 30'($urandom);
        end
        KIND_STEP: begin
          w0 = $urandom_range(0, 15);
          w1 = $urandom_range(0, 15);
          p.rgb0 = ($urandom_range(0, 3) == 0) ? 30'($urandom) : step_pixel(w0);
          p.rgb1 = ($urandom_range(0, 3) == 0) ? 30'($urandom) : step_pixel(w1);
        end
        default: begin
          w0 = $urandom_range(0, 15);
          w1 = $urandom_range(0, 15);
          p.rgb0 = 30'($urandom);
          p.rgb1 = 30'($urandom);
        end
      endcase
      p.win0 = 4'(w0);
      p.win1 = 4'(w1);
    endfunction

    function void push_pair(pair_t p, int gap_percent, int max_gap, bit first);
      pair_t idle;
      if (!first && gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
        repeat ($urandom_range(1, max_gap)) begin
          idle = junk_idle ? random_pair() : '0;
          idle.valid = 1'b0;
          source_queue.push_back(idle);
        end
      end
      p.valid = 1'b1;
      source_queue.push_back(p);
    endfunction

    function void mark(inout pair_t p, input int line, input int lines, input int x, input int pairs);
      p.sof = line == 0 && x == 0;
      p.eol = x == pairs - 1;
      p.eof = line == lines - 1 && x == pairs - 1;
    endfunction

    function void push_frame(int lines, int pairs, int kind, int gap_percent = 0, int max_gap = 1);
      pair_t p;
      if (kind == KIND_SCENE) new_scene();
      for (int line = 0; line < lines; line++) begin
        for (int x = 0; x < pairs; x++) begin
          make_pair(kind, line, lines, x, pairs, p);
          mark(p, line, lines, x, pairs);
          push_pair(p, gap_percent, max_gap, line == 0 && x == 0);
        end
      end
    endfunction

    // Same-bin patterns: long bursts in both lanes, both halves of one word, banks shared by two windows
    function void push_bins_frame(int lines, int pairs, int single_window, int single_code, bit opens = 1,
                                         bit closes = 1);
      pair_t p;
      int a;
      int b;
      int c;
      int sequence_ab [8] = '{0, 0, 1, 0, 1, 1, 0, 1};
      a = $urandom_range(12, 40);
      b = a ^ 1;
      c = $urandom_range(12, 40);
      for (int line = 0; line < lines; line++) begin
        for (int x = 0; x < pairs; x++) begin
          p = '0;
          case (line % 8)
            0: begin
              p.win0 = 4'd3;
              p.win1 = 4'd3;
              p.rgb0 = grey(code_for_bin(0, a));
              p.rgb1 = p.rgb0;
            end
            1: begin
              p.win0 = 4'd3;
              p.win1 = 4'd3;
              p.rgb0 = grey(code_for_bin(0, (x % 2 == 0) ? a : b));
              p.rgb1 = grey(code_for_bin(0, (x % 2 == 0) ? b : a));
            end
            2: begin
              p.win0 = 4'd4;
              p.win1 = 4'd5;
              p.rgb0 = grey(code_for_bin(0, $urandom_range(0, 1) ? a : b));
              p.rgb1 = grey(code_for_bin(0, $urandom_range(0, 1) ? a : b));
            end
            3: begin
              p.win0 = 4'd3;
              p.win1 = 4'd3;
              p.rgb0 = grey(code_for_bin(0, sequence_ab[x % 8] ? c : a));
              p.rgb1 = grey(code_for_bin(0, sequence_ab[(x + 3) % 8] ? c : a));
            end
            4: begin
              p.win0 = 4'(4 * $urandom_range(0, 3) + 2);
              p.win1 = p.win0 ^ 4'd1;
              p.rgb0 = grey(code_for_bin(0, $urandom_range(0, 2) == 0 ? c : a));
              p.rgb1 = grey(code_for_bin(0, $urandom_range(0, 2) == 0 ? c : a));
            end
            5: begin
              p.win0 = 4'(single_window);
              p.win1 = 4'(single_window);
              p.rgb0 = grey(single_code);
              p.rgb1 = grey(single_code);
            end
            6: begin
              p.win0 = 4'(single_window);
              p.rgb0 = grey(single_code);
              p.win1 = 4'($urandom_range(0, 7));
              p.rgb1 = 30'($urandom);
            end
            default: begin
              p.win0 = 4'($urandom_range(10, 15));
              p.win1 = 4'($urandom_range(10, 15));
              p.rgb0 = 30'($urandom);
              p.rgb1 = 30'($urandom);
            end
          endcase
          mark(p, line, lines, x, pairs);
          p.sof = p.sof && opens;
          p.eof = p.eof && closes;
          push_pair(p, 0, 1, 1'b1);
        end
      end
    endfunction

    // Observation frame: every window sees grey levels over its whole range and coloured pixels
    function void push_observe_frame(int lines, int pairs, int ramp_window, bit opens = 1, bit closes = 1);
      pair_t p;
      for (int line = 0; line < lines; line++) begin
        for (int x = 0; x < pairs; x++) begin
          make_pair(KIND_SWEEP, line, lines, x, pairs, p);
          if (line % 4 == 1) begin
            p.win0 = 4'(ramp_window);
            p.win1 = 4'(ramp_window);
            p.rgb0 = grey(((line / 4) * 2 * pairs + 2 * x) * 1024 / (2 * pairs) % 1024);
            p.rgb1 = grey((((line / 4) * 2 * pairs + 2 * x + 1) * 1024 / (2 * pairs) + 3) % 1024);
          end
          mark(p, line, lines, x, pairs);
          p.sof = p.sof && opens;
          p.eof = p.eof && closes;
          push_pair(p, 0, 1, 1'b1);
        end
      end
    endfunction

    function void finish_run_report();
      if (latency_known) begin
        $display("FIGURE latency_cycles %0d", latency_seen);
        if (latency_seen != LATENCY) fail($sformatf("latency is %0d cycles, not %0d", latency_seen, LATENCY));
      end
      if (full_rate && frame_cycles > 0) begin
        $display("FIGURE pixels_per_cycle %0.3f", real'(output_pixels) / real'(frame_cycles));
      end
      if (curve_update_known) begin
        $display("FIGURE curve_update_cycles %0d", curve_update_max);
        if (curve_update_max > ENGINE_DELAY + ENGINE_DONE + IRQ_DELAY_LIMIT) fail("curve update slower than the specification");
      end
      if (max_code_default_peak > int'(PEAK_DEFAULT_CODE)) begin
        fail($sformatf("code %0d above the 1,000 cd/m2 wall's 769", max_code_default_peak));
      end
      $display("%0d engine runs, %0d overruns, %0d AXI writes, %0d cycles", run_count, overrun_count, writes_done, now_cycle);
      if (updates_uncertain > 0) begin
        $display("%0d updates written beside a sof: %0d taken at that sof, %0d at the next", updates_uncertain, updates_at_sof,
                 updates_after_sof);
      end
      if (wall_checks > 0) $display("%0d pixels at the 1,000 cd/m2 peak gave code 769", wall_checks);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    // Run settings from the plusargs
    function void setup();
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      verbose = $test$plusargs("verbose");
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
      void'($urandom(seed));
      period_ps = int'(period_ns * 1000.0);
      fabric_parity = $urandom_range(0, 1);
      fabric_origin_ps = longint'(period_ps - period_ps / 2) + longint'(fabric_parity) * longint'(period_ps);
      cycle_limit = 400000;
      errors = 0;
      in_reset = 1'b0;
      reset_seen = 1'b0;
      foreach (reset_ring[i]) reset_ring[i] = 1'b0;
      reset_end = 0;
      edge_check_on = 1'b0;
      scan_check = 1'b0;
      junk_idle = 1'b0;
      full_rate = 1'b0;
      latency_seen = 0;
      latency_known = 1'b0;
      frame_cycles = 0;
      output_pixels = 0;
      frame_id = 0;
      sof_cycle = 0;
      eof_cycle = 0;
      exact_update = 1'b0;
      wall_checks = 0;
      updates_at_sof = 0;
      updates_after_sof = 0;
      updates_uncertain = 0;
      overrun_count = 0;
      run_count = 0;
      curve_update_max = 0;
      curve_update_known = 1'b0;
      axi_junk = 1'b0;
      irq_observed = 1'b0;
      writes_done = 0;
      write_wait = 0;
      read_wait = 0;
      response_wait = 0;
      data_delay_left = 0;
      read_seen = 1'b0;
      foreach (history[i]) history[i] = '0;
      rst_drive = 1'b1;
      reset_left = 0;
      bready_percent = 100;
      rready_percent = 100;
      wall_window = -1;
      max_code_default_peak = 0;
      pair_drive = '0;
      drive = '0;
      drive.rst_n = 1'b1;
      axi_flush();
      reset_model();
      fill_grey_tables();
      $display("test %s seed %0d period %0d ps fabric parity %0d", test_name, seed, period_ps, fabric_parity);
    endfunction

    // Drives rst_n low from now on for exactly `length` edges and abandons what the source and master held; returns
    // the inputs for the next edge
    function dut_in_t start_reset(int length);
      rst_drive = 1'b0;
      drive.rst_n = 1'b0;
      reset_left = length - 1;
      source_queue.delete();
      axi_flush();
      pair_drive = random_pair();
      drive.pix = pair_drive;
      return drive;
    endfunction

  endclass

endpackage
