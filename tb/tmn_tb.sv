// Top-level testbench of tmn_top, checked in every cycle against the reference package
module tmn_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tmn_pkg::*;
  import tmn_ref_pkg::*;
  import tmn_tb_pkg::*;

  tmn_bench bench;
  longint   cycle;
  logic     fabric_clk;
  realtime  fabric_rise;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        cfg_phase;
  logic        pix_in_valid;
  logic        pix_in_sof;
  logic        pix_in_eol;
  logic        pix_in_eof;
  logic [29:0] pix_in_rgb0;
  logic [29:0] pix_in_rgb1;
  logic [3:0]  pix_in_win0;
  logic [3:0]  pix_in_win1;
  logic        pix_out_valid;
  logic        pix_out_sof;
  logic        pix_out_eol;
  logic        pix_out_eof;
  logic [29:0] pix_out_rgb0;
  logic [29:0] pix_out_rgb1;
  logic [3:0]  pix_out_win0;
  logic [3:0]  pix_out_win1;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        cfg_irq;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  tmn_top dut (.*);

  // Clocks

  task automatic run_core_clock();
    int high_ps;
    int low_ps;
    high_ps = bench.period_ps / 2;
    low_ps = bench.period_ps - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      cycle++;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  endtask

  // The fabric clock is made here on its own, as the chip's divider would, and sets cfg_phase
  task automatic run_fabric_clock();
    #(real'(bench.fabric_origin_ps) / 1000.0);
    forever begin
      fabric_rise = $realtime;
      fabric_clk = 1'b1;
      #(real'(bench.period_ps) / 1000.0);
      fabric_clk = 1'b0;
      #(real'(bench.period_ps) / 1000.0);
    end
  endtask

  always @(posedge fabric_clk) begin
    #0.1;
    cfg_phase = 1'b1;
  end

  always @(negedge fabric_clk) begin
    #0.1;
    cfg_phase = 1'b0;
  end

  // AXI outputs may change only at a rising edge of the fabric clock
  always @(s_axil_awready or s_axil_wready or s_axil_bvalid or s_axil_bresp or s_axil_arready or s_axil_rvalid
           or s_axil_rdata or s_axil_rresp or cfg_irq) begin
    if (bench.edge_check_on && $realtime != fabric_rise) begin
      bench.fail($sformatf("AXI output changed at %0.3f ns, away from a fabric clock edge", $realtime));
    end
  end

  // One core cycle at each falling edge: check the outputs, advance the model, drive the inputs.
  // It runs in this one block, and the tests wait for it, so that its code is built only once.

  event cycle_done;

  always @(negedge clk) begin
    apply_drive(bench.bench_cycle(cycle, {pix_out_valid, pix_out_sof, pix_out_eol, pix_out_eof, pix_out_rgb0, pix_out_rgb1,
                                          pix_out_win0, pix_out_win1, s_axil_awready, s_axil_wready, s_axil_bresp,
                                          s_axil_bvalid, s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid, cfg_irq,
                                          scan_out}));
    ->cycle_done;
  end

  // The inputs come back from the model's call as a value. When the pins were read from the class member after
  // the call, some Verilator builds applied part of them from the value before the call, one cycle late.
  function automatic void apply_drive(dut_in_t next);
    {rst_n, pix_in_valid, pix_in_sof, pix_in_eol, pix_in_eof, pix_in_rgb0, pix_in_rgb1, pix_in_win0, pix_in_win1,
     s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready, s_axil_araddr,
     s_axil_arvalid, s_axil_rready, scan_in} = next;
  endfunction

  task automatic step();
    @(cycle_done);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) step();
  endtask

  // Drives rst_n low from now on for exactly `length` edges
  task automatic start_reset(int length);
    apply_drive(bench.start_reset(length));
  endtask

  task automatic finish_reset();
    while (!bench.rst_drive) step();
  endtask

  task automatic reset_block(int length);
    start_reset(length);
    finish_reset();
  endtask

  task automatic axi_wait();
    while (!bench.axi_idle()) step();
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bench.axi_read(address);
    axi_wait();
    data = bench.read_results[$];
  endtask

  task automatic load_set(set_t s);
    bench.queue_set(s);
    axi_wait();
  endtask

  // Leaves the update clear of the window around the next sof
  task automatic load_and_update(set_t s);
    load_set(s);
    bench.axi_write(ADDR_CTRL, {30'd0, 1'b1, s.g.enable});
    axi_wait();
    wait_cycles(UPDATE_WINDOW + 4);
  endtask

  task automatic wait_init();
    logic [31:0] data;
    data = 32'd0;
    while (!data[0]) read_register(ADDR_STATUS, data);
  endtask

  // Returns in the cycle in which the last queued pair is in the input register
  task automatic wait_source();
    while (bench.source_queue.size() != 0) step();
    step();
  endtask

  // Gap after a frame: clears IRQ_STATUS once the run is over so the next done interrupt is seen rising
  task automatic frame_gap(int length);
    longint gap_end;
    gap_end = cycle + length;
    while (bench.engine_busy && cycle + 80 < gap_end) step();
    if (cycle + 80 < gap_end) begin
      wait_cycles(8);
      bench.axi_write(ADDR_IRQ_STATUS, 32'd3);
      axi_wait();
    end
    while (cycle < gap_end) step();
  endtask

  task automatic send_frame(int lines, int pairs, int kind, int gap_percent = 0, int max_gap = 1);
    bench.push_frame(lines, pairs, kind, gap_percent, max_gap);
    wait_source();
  endtask

  task automatic drain();
    wait_cycles(LATENCY + 8);
  endtask

  // Tests

  task automatic bring_up(set_t s);
    reset_block(RESET_CYCLES);
    bench.axi_write(ADDR_IRQ_ENABLE, 32'd3);
    load_and_update(s);
    wait_init();
  endtask

  // Three frames at full rate, mixed transfer functions, all 16 windows, 8,192-cycle gaps
  task automatic test_workload();
    set_t s;
    bench.full_rate = 1'b1;
    s = mixed_set(1'b1);
    bring_up(s);
    for (int frame = 0; frame < 3; frame++) begin
      send_frame(8, 128, KIND_SCENE);
      if (frame == 1) begin
        s.w[2] = window_setting(1, 20, 2, BT2020_TO_BT709);
        s.g.knee = 24'd1500000;
        load_and_update(s);
      end
      frame_gap(FRAME_GAP);
    end
  endtask

  // Same-bin bursts, both lanes in one bin, and a single-bin window without clipping whose slopes saturate
  task automatic test_bins();
    set_t s;
    int single_code;
    bench.full_rate = 1'b1;
    s = default_set();
    s.g.enable = 1'b1;
    for (int w = 0; w < 16; w++) s.w[w] = window_setting(w == 13 ? 1 : 0, 8 + 4 * (w % 3), w % 3, IDENTITY);
    s.w[9] = window_setting(0, 64, 0, IDENTITY);
    bring_up(s);
    single_code = bench.code_for_bin(0, 30);
    bench.push_bins_frame(16, 64, 9, single_code);
    wait_source();
    frame_gap(FRAME_GAP);
    if (!saturated_slope(9)) bench.fail("testbench: the single-bin window has no saturated slope");
    bench.push_observe_frame(8, 64, 9, 1'b1, 1'b0);
    bench.push_bins_frame(8, 64, 9, bench.code_for_bin(0, 44), 1'b0, 1'b1);
    wait_source();
    frame_gap(FRAME_GAP);
    bench.push_observe_frame(8, 64, 9);
    wait_source();
    drain();
  endtask

  function automatic bit saturated_slope(int w);
    for (int k = 0; k < 255; k++) begin
      if (bench.curve[w][k][15:0] == 16'h7FFF || bench.curve[w][k][15:0] == 16'h8000) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Valid drops inside frames, idle cycles with random data and markers, one-pair frames, the 32-cycle minimum gap
  task automatic test_gaps();
    set_t s;
    pair_t p;
    bench.junk_idle = 1'b1;
    bench.axi_junk = 1'b1;
    s = mixed_set(1'b1);
    bring_up(s);
    send_frame(8, 64, KIND_SCENE, 30, 12);
    frame_gap(FRAME_GAP);

    // Same bin across one and two idle cycles
    for (int x = 0; x < 64; x++) begin
      p = '0;
      p.win0 = 4'd0;
      p.win1 = 4'd0;
      p.rgb0 = grey(bench.code_for_bin(0, 20 + (x / 16)));
      p.rgb1 = p.rgb0;
      p.sof = x == 0;
      p.eol = x % 16 == 15;
      p.eof = x == 63;
      bench.push_pair(p, 60, 2, x == 0);
    end
    wait_source();
    frame_gap(FRAME_GAP);

    // A frame of one pair
    p = '0;
    p.sof = 1'b1;
    p.eol = 1'b1;
    p.eof = 1'b1;
    p.rgb0 = grey(400);
    p.rgb1 = grey(700);
    p.win0 = 4'd1;
    p.win1 = 4'd2;
    bench.push_pair(p, 0, 1, 1'b1);
    wait_source();
    frame_gap(FRAME_GAP);
    send_frame(8, 64, KIND_SWEEP, 10, 40);
    frame_gap(FRAME_GAP);

    // Engine off: frames 32 cycles apart, each with a new set pending at its sof
    s.g.enable = 1'b0;
    load_and_update(s);
    for (int frame = 0; frame < 6; frame++) begin
      bench.push_frame(2, 24, KIND_RANDOM, 20, 3);
      wait_cycles(8);
      for (int w = 0; w < 4; w++) s.w[$urandom_range(0, 15)].coef[0] = 16'($urandom_range(4000, 12000));
      s.g.knee = 24'($urandom_range(200000, 1677721));
      bench.queue_set(s);
      bench.axi_write(ADDR_CTRL, 32'd2);
      wait_source();
      axi_wait();
      while (cycle < bench.eof_cycle + MIN_GAP - 2) step();
    end
    send_frame(2, 24, KIND_RANDOM, 20, 3);
    drain();
  endtask

  // Register updates written at every cycle offset around a sof, at both sof phases, and one that follows the copy
  // of a pending update by one edge
  task automatic test_update();
    set_t sets [2];
    logic [31:0] data;
    longint start;
    longint sof;
    longint first_eof;
    int which;
    sets[0] = mixed_set(1'b0);
    sets[1] = sets[0];
    for (int w = 0; w < 16; w++) begin
      sets[1].w[w].tf = 2'((w + 1) % 3);
      sets[1].w[w].coef[0] = 16'd6000;
      sets[1].w[w].coef[4] = 16'd10000;
    end
    sets[1].g.knee = 24'd900000;
    bring_up(sets[0]);
    bench.exact_update = 1'b1;
    which = 0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = -14; offset <= 8; offset++) begin
        which = 1 - which;
        load_set(sets[which]);
        wait_cycles(phase + $urandom_range(0, 1) * 2);
        start = cycle + 20;
        while (!bench.fabric_edge(start)) start++;
        start += phase;
        bench.axi_write(ADDR_CTRL, 32'd2, 4'hF, start + 1 + offset);
        while (cycle < start - 1) step();
        bench.push_frame(2, 24, KIND_RANDOM);
        wait_source();
        wait_cycles(MIN_GAP + 4);
        axi_wait();
        send_frame(1, 16, KIND_RANDOM);
        wait_cycles(MIN_GAP);
        read_register(ADDR_CTRL, data);
        if (data[1]) bench.fail("CTRL.update still reads 1 after two frames");
      end
    end

    // A second update write while one is pending has no effect, and a staged write before the sof is taken
    load_set(sets[1 - which]);
    bench.axi_write(ADDR_CTRL, 32'd2);
    bench.axi_write(ADDR_CTRL, 32'd2);
    bench.axi_write(ADDR_PEAK, 32'd1400000);
    bench.axi_read(ADDR_CTRL);
    axi_wait();
    send_frame(2, 24, KIND_RANDOM);
    wait_cycles(MIN_GAP);
    send_frame(2, 24, KIND_RANDOM);
    read_register(ADDR_CTRL, data);
    if (data[1]) bench.fail("CTRL.update reads 1 after the copy");
    drain();

    // Update pending at a sof captured between clk_cfg edges, and a new one accepted at the clk_cfg edge after it
    reset_block(RESET_CYCLES);
    wait_init();
    bench.axi_write(ADDR_CTRL, 32'd2);
    axi_wait();
    read_register(ADDR_CTRL, data);
    if (data != 32'd2) bench.fail($sformatf("CTRL reads %08h with an update pending, not 00000002", data));

    // The slave samples the write at edge sof - 1 and accepts it at sof + 1, two core edges later
    sof = cycle + 20;
    while (bench.fabric_edge(sof)) sof++;
    bench.axi_write(ADDR_CTRL, 32'd3, 4'hF, sof - 1);
    while (cycle < sof - 2) step();
    bench.push_frame(4, 25, KIND_SCENE);
    wait_source();
    axi_wait();
    if (bench.sof_cycle != sof || bench.fabric_edge(bench.sof_cycle) || bench.update_write_edge != sof + 1) begin
      bench.fail($sformatf("testbench: update accepted at edge %0d for a sof captured at edge %0d (planned %0d, clk_cfg edge %0d)",
                           bench.update_write_edge, bench.sof_cycle, sof, bench.fabric_edge(bench.sof_cycle)));
    end
    read_register(ADDR_CTRL, data);
    if (data != 32'd3) bench.fail($sformatf("CTRL reads %08h after an update accepted one edge after a sof, not 00000003", data));

    first_eof = bench.eof_cycle;
    while (cycle < first_eof + 198) step();
    bench.push_frame(4, 25, KIND_SCENE);
    wait_source();
    if (bench.sof_cycle != first_eof + 200) begin
      bench.fail($sformatf("testbench: second sof %0d cycles after the first eof", bench.sof_cycle - first_eof));
    end
    while (cycle < bench.eof_cycle + 4500) step();
    read_register(ADDR_CTRL, data);
    if (data != 32'd1) bench.fail($sformatf("CTRL reads %08h after the second frame's engine run, not 00000001", data));
    read_register(ADDR_STATUS, data);
    if (data != 32'h0001_0001) bench.fail($sformatf("STATUS reads %08h after the second frame, not 00010001", data));
    read_register(ADDR_IRQ_STATUS, data);
    if (data != 32'd1) bench.fail($sformatf("IRQ_STATUS reads %08h after the second frame, not 00000001", data));
    drain();
  endtask

  // Overruns: sof in every cycle of window 1's histogram pass and in several cycles of curve passes
  task automatic test_overrun();
    set_t s;
    logic [31:0] data;
    int cut_times [$];
    s = mixed_set(1'b1);
    for (int w = 0; w < 16; w++) s.w[w].tau = 4'(w % 3);
    bring_up(s);
    send_frame(8, 64, KIND_SCENE);
    frame_gap(FRAME_GAP);

    for (int t = 255; t <= 288; t++) cut_times.push_back(t);
    cut_times.push_back(268);
    cut_times.push_back(269);
    cut_times.push_back(270);
    cut_times.push_back(271);
    cut_times.push_back(300);
    cut_times.push_back(301);
    cut_times.push_back(523);
    cut_times.push_back(524);
    cut_times.push_back(1805);
    cut_times.push_back(1806);
    cut_times.push_back(1951);
    cut_times.push_back(2061);
    cut_times.push_back(2048 + 17);
    cut_times.push_back(3840 + 5);
    cut_times.push_back(4367);
    // The next frame's sof reaches the input register two cycles after it is queued
    foreach (cut_times[i]) begin
      if (i == 0) bench.push_frame(2, 16, KIND_SCENE);
      else bench.push_probe_frame(2, 16, cut_times[i - 1]);
      wait_source();
      if (i == 20) begin
        read_register(ADDR_STATUS, data);
        if (!data[2]) bench.fail("STATUS.overrun not set after overruns");
        bench.axi_write(ADDR_STATUS, 32'd4);
        bench.axi_write(ADDR_IRQ_STATUS, 32'd2);
        axi_wait();
      end
      while (cycle < bench.eof_cycle + ENGINE_DELAY + cut_times[i] - 2) step();
    end
    bench.push_probe_frame(2, 16, cut_times[$]);
    wait_source();
    frame_gap(FRAME_GAP);
    send_frame(8, 64, KIND_SWEEP);
    frame_gap(FRAME_GAP);
    send_frame(8, 64, KIND_SWEEP);
    drain();
    read_register(ADDR_STATUS, data);
    if (data[31:16] != 16'(bench.run_count)) bench.fail($sformatf("STATUS.frames is %0d after %0d runs", data[31:16], bench.run_count));
  endtask

  // Reset alone in mid-frame, in the gap and in initialization, from a random state, with accesses in the first cycle after
  task automatic test_reset_frame();
    set_t s;
    logic [31:0] data;
    int length;
    s = mixed_set(1'b1);
    bring_up(s);
    send_frame(8, 64, KIND_SCENE);
    frame_gap(FRAME_GAP);

    for (int round = 0; round < 6; round++) begin
      // Random state: a frame under way, staged writes and an update pending
      bench.push_frame(8, 64, KIND_SCENE, round == 2 ? 20 : 0, 4);
      for (int i = 0; i < 12; i++) bench.axi_write(12'h100 + 12'($urandom_range(0, 159) * 4), $urandom);
      bench.axi_write(ADDR_CTRL, 32'd3);
      bench.axi_read(ADDR_STATUS);
      case (round)
        0: wait_cycles(200);
        1: wait_cycles(1);
        2: wait_cycles($urandom_range(300, 500));
        3: begin
          wait_source();
          wait_cycles(2000);
        end
        4: begin
          wait_source();
          wait_cycles(ENGINE_DELAY + 3);
        end
        default: wait_cycles($urandom_range(2, 40));
      endcase
      length = (round % 2 == 0) ? RESET_CYCLES : RESET_CYCLES + 1;
      start_reset(length);
      bench.push_frame(4, 32, KIND_RANDOM);
      bench.axi_write(ADDR_PEAK, 32'd1500000);
      bench.axi_read(ADDR_PEAK);
      bench.axi_read(ADDR_CTRL);
      finish_reset();
      wait_source();
      axi_wait();
      if (round == 5) begin
        // Reset again inside initialization
        wait_cycles(100);
        reset_block(RESET_CYCLES);
      end
      s = mixed_set(1'b1);
      bench.axi_write(ADDR_IRQ_ENABLE, 32'd3);
      load_and_update(s);
      wait_init();
      send_frame(8, 64, KIND_SCENE);
      frame_gap(FRAME_GAP);
      send_frame(4, 64, KIND_SWEEP);
      drain();
    end
  endtask

  // Reset in every cycle of an AXI write and read, at both phases of cfg_phase, then accesses in the first cycle
  task automatic test_reset_axi();
    logic [31:0] data;
    reset_block(RESET_CYCLES);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 14; offset++) begin
        bench.bready_percent = 40;
        bench.rready_percent = 40;
        while (!bench.fabric_edge(cycle + 1)) step();
        if (kind != 1) bench.axi_write(ADDR_KNEE, $urandom, 4'hF, 0, offset % 3);
        if (kind != 0) bench.axi_read(ADDR_KNEE);
        bench.push_frame(2, 16, KIND_RANDOM);
        wait_cycles(offset);
        start_reset(((offset / 2) % 2 == 0) ? RESET_CYCLES : RESET_CYCLES + 1);
        bench.bready_percent = 100;
        bench.rready_percent = 100;
        bench.axi_write(ADDR_BLACK, 32'h00AB_CDEF);
        bench.axi_read(ADDR_KNEE);
        bench.axi_read(ADDR_BLACK);
        bench.push_frame(2, 16, KIND_RANDOM);
        finish_reset();
        axi_wait();
        read_register(ADDR_KNEE, data);
        if (data != {8'd0, KNEE_DEFAULT}) bench.fail($sformatf("KNEE reads %08h after reset", data));
        wait_source();
        wait_cycles(MIN_GAP + 2);
      end
    end
    drain();
  endtask

  // Black, full scale, out of gamut, BT.2020 primaries on a BT.709 wall, a 1,000 cd/m2 wall, saturating and random matrices,
  // black levels of 0, 1,000 and 32,768
  task automatic test_extremes();
    set_t s;
    pair_t p;
    int levels [5] = '{0, 1, 511, 1022, 1023};
    s = default_set();
    s.g.enable = 1'b1;
    s.g.knee = PEAK_DEFAULT;
    for (int w = 0; w < 16; w++) begin
      case (w % 4)
        0: s.w[w] = window_setting(w / 4 % 3, 64, 0, IDENTITY);
        1: s.w[w] = window_setting(w / 4 % 3, 64, 0, BT2020_TO_BT709);
        2: s.w[w] = window_setting(w / 4 % 3, 127, 0, EXTREME);
        default: s.w[w] = window_setting(w / 4 % 3, 0, 0, BT709_TO_BT2020);
      endcase
    end
    bring_up(s);

    // Window 0 is PQ at unity gain in the first frame, so full scale is clamped to exactly 1,000 cd/m2
    for (int frame = 0; frame < 5; frame++) begin
      bench.wall_window = (frame == 0) ? 0 : -1;
      case (frame)
        1: begin
          s.g.peak = 24'hFF_FFFF;
          s.g.knee = 24'd0;
          s.g.black = 24'd0;
        end
        2: begin
          s.g.peak = 24'd167772;
          s.g.knee = 24'hFF_FFFF;
          s.g.black = 24'd1000;
          s.g.luma[0] = 16'hF000;
        end
        3: begin
          s.g.peak = PEAK_DEFAULT;
          s.g.knee = KNEE_DEFAULT;
          // a black level whose leading one is bit 15 with bits 14:12 clear, which only
          // the top bit of its octave's nibble marks in the log code
          s.g.black = 24'h00_8000;
          s.g.luma[0] = 16'h7FFF;
          s.g.luma[1] = 16'h7FFF;
        end
        4: begin
          s = default_set();
          s.g.enable = 1'b1;
          s.g.knee = PEAK_DEFAULT;
          for (int w = 0; w < 16; w++) s.w[w] = window_setting(w % 3, 4 * w, 0, (w < 8) ? IDENTITY : BT2020_TO_BT709);
        end
        default: ;
      endcase
      if (frame != 0) load_and_update(s);
      for (int line = 0; line < 8; line++) begin
        for (int x = 0; x < 64; x++) begin
          p = '0;
          p.win0 = 4'($urandom_range(0, 15));
          p.win1 = 4'($urandom_range(0, 15));
          case (line % 4)
            0: begin
              p.rgb0 = grey(levels[x % 5]);
              p.rgb1 = (x % 2 == 0) ? 30'd0 : 30'h3FFF_FFFF;
            end
            1: begin
              p.rgb0 = {10'(levels[x % 5]), 10'(levels[(x / 5) % 5]), 10'(levels[(x / 25) % 5])};
              p.rgb1 = {10'd1023, 10'd0, 10'd0} >> (10 * (x % 3));
            end
            2: begin
              p.win0 = 4'(4 + 4 * (x % 2));
              p.rgb0 = {10'(levels[x % 5]), 10'(levels[(x + 1) % 5]), 10'(levels[(x + 3) % 5])};
              p.rgb1 = 30'($urandom);
            end
            default: begin
              p.win0 = 4'(x % 16);
              p.rgb0 = grey(1023);
              p.rgb1 = grey($urandom_range(700, 1023));
            end
          endcase
          bench.mark(p, line, 8, x, 64);
          bench.push_pair(p, 0, 1, 1'b1);
        end
      end
      wait_source();
      drain();
      bench.wall_window = -1;
      frame_gap(FRAME_GAP - LATENCY - 8);
    end

    // Random coefficients of the whole range, with pixels next to the rounding steps of the multipliers
    for (int frame = 0; frame < 4; frame++) begin
      s = random_set(frame % 2 == 1);
      load_and_update(s);
      send_frame(32, 64, KIND_STEP);
      frame_gap(FRAME_GAP);
    end
    send_frame(4, 64, KIND_SWEEP);
  endtask

  // Initialization time, unity gain and no counting before it, the scan-port tie-off
  task automatic test_init();
    logic [31:0] data;
    set_t s;
    pair_t p;
    longint init_seen;
    int length;
    bench.scan_check = 1'b1;
    for (int round = 0; round < 3; round++) begin
      length = (round == 1) ? RESET_CYCLES + 1 : RESET_CYCLES;
      s = mixed_set(1'b1);
      for (int w = 0; w < 16; w++) s.w[w] = window_setting(0, 64, 0, IDENTITY);
      start_reset(length);
      if (round != 0) begin
        // A one-pair frame and register accesses in the first cycle out of reset
        p = '0;
        p.sof = 1'b1;
        p.eof = 1'b1;
        p.eol = 1'b1;
        p.rgb0 = 30'($urandom);
        p.rgb1 = 30'($urandom);
        bench.push_pair(p, 0, 1, 1'b1);
        bench.axi_read(ADDR_STATUS);
        bench.axi_write(ADDR_IRQ_ENABLE, 32'd3);
        bench.axi_read(ADDR_IRQ_ENABLE);
      end
      finish_reset();
      wait_cycles(MIN_GAP);

      // Enable at once, so the only thing keeping pairs out of the histograms is initialization
      load_set(s);
      bench.axi_write(ADDR_CTRL, 32'd3);
      axi_wait();
      wait_cycles(UPDATE_WINDOW + 4);

      // One frame across the end of initialization. Near the end, each pair has its own bin in window 2 (lane 0)
      // and window 3 (lane 1), so the curves of these windows show exactly which pairs were counted.
      for (longint c = cycle + 2; c < bench.reset_end + INIT_DONE + 6; c++) begin
        longint k;
        k = c - bench.reset_end - INIT_DONE;
        p = '0;
        p.valid = 1'b1;
        p.sof = c == cycle + 2;
        p.win0 = 4'd0;
        p.win1 = 4'd1;
        p.rgb0 = grey(bench.code_for_bin(0, 20));
        p.rgb1 = p.rgb0;
        if (k >= -6) begin
          p.win0 = 4'd2;
          p.win1 = 4'd3;
          p.rgb0 = grey(bench.code_for_bin(0, 30 + 2 * int'(k)));
          p.rgb1 = grey(bench.code_for_bin(0, 31 + 2 * int'(k)));
        end
        p.eof = k == 5;
        p.eol = p.eof;
        bench.source_queue.push_back(p);
      end
      init_seen = -1;
      bench.read_results.delete();
      bench.read_result_edges.delete();
      while (bench.source_queue.size() != 0 || init_seen < 0) begin
        if (init_seen < 0 && bench.axi_idle()) bench.axi_read(ADDR_STATUS);
        step();
        while (bench.read_results.size() != 0) begin
          data = bench.read_results.pop_front();
          if (data[0] && init_seen < 0) init_seen = bench.read_result_edges[0] - bench.reset_end;
          void'(bench.read_result_edges.pop_front());
        end
        if (cycle - bench.reset_end > INIT_LIMIT + 20) begin
          bench.fail("STATUS.init not set");
          break;
        end
      end
      $display("initialization seen by a read at edge %0d after reset", init_seen);
      if (init_seen > INIT_LIMIT) bench.fail($sformatf("initialization took %0d cycles", init_seen));
      if (round == 0) $display("FIGURE init_cycles %0d", init_seen);
      wait_source();
      frame_gap(FRAME_GAP);
      bench.push_observe_frame(8, 64, 2 + round % 2);
      wait_source();
      drain();
    end
  endtask

  // Register map: reset values, strobes, unused addresses, W1S and W1C, interrupts, handshakes with back-pressure
  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] address;
    set_t s;
    bench.axi_junk = 1'b1;
    reset_block(RESET_CYCLES);
    for (int a = 0; a < 12'h500; a += 4) bench.axi_read(12'(a));
    axi_wait();
    for (int round = 0; round < 3; round++) begin
      bench.bready_percent = (round == 0) ? 100 : 50;
      bench.rready_percent = (round == 0) ? 100 : 50;
      for (int i = 0; i < 400; i++) begin
        address = 12'($urandom_range(0, 12'h51F)) & 12'hFFC;
        if ($urandom_range(0, 3) == 0) address = address | 12'($urandom_range(1, 3));
        if ($urandom_range(0, 2) == 0) begin
          bench.axi_write(address, $urandom, 4'($urandom), 0, $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0);
        end
        if ($urandom_range(0, 1) == 0) bench.axi_read(address);
        if ($urandom_range(0, 7) == 0) bench.axi_read(12'($urandom_range(12'h500, 12'hFFF)));
        if ($urandom_range(0, 7) == 0) bench.axi_write(12'($urandom_range(12'h500, 12'hFFF)), $urandom);
        if ($urandom_range(0, 3) == 0) axi_wait();
      end
      axi_wait();
      // Read and write of one register on the same edge
      for (int i = 0; i < 20; i++) begin
        while (!bench.fabric_edge(cycle + 1)) step();
        address = 12'h100 + 12'(4 * $urandom_range(0, 255));
        bench.axi_write(address, $urandom);
        bench.axi_read(address);
        axi_wait();
      end
    end
    for (int a = 0; a < 12'h500; a += 4) bench.axi_read(12'(a));
    axi_wait();

    // Byte lanes of every staged register: each write inverts the register, so a lane left out of the strobes
    // must keep its value. The read waits for the write's response, because a read accepted with it returns
    // the old value.
    for (int r = 0; r < 166; r++) begin
      logic [3:0] lanes;
      address = (r < 6) ? ADDR_PEAK + 12'(4 * r) : 12'h100 + 12'(64 * ((r - 6) / 10) + 4 * ((r - 6) % 10));
      lanes = 4'($urandom_range(1, 14));
      for (int half = 0; half < 2; half++) begin
        bench.axi_write(address, ~bench.register_value(address), (half == 0) ? lanes : ~lanes);
        axi_wait();
        bench.axi_read(address);
        axi_wait();
      end
    end

    // Done and overrun events with their interrupts and write-1-to-clear
    s = mixed_set(1'b1);
    load_and_update(s);
    bench.axi_write(ADDR_IRQ_ENABLE, 32'd1);
    bench.axi_write(ADDR_CTRL, 32'd3);
    axi_wait();
    wait_init();
    send_frame(2, 32, KIND_SCENE);
    frame_gap(5000);
    bench.axi_read(ADDR_IRQ_STATUS);
    bench.axi_read(ADDR_STATUS);
    axi_wait();
    send_frame(2, 32, KIND_SCENE);
    wait_cycles(ENGINE_DELAY + 400);
    send_frame(2, 32, KIND_SCENE);
    wait_cycles(40);
    bench.axi_read(ADDR_STATUS);
    bench.axi_read(ADDR_IRQ_STATUS);
    bench.axi_write(ADDR_IRQ_ENABLE, 32'd2);
    axi_wait();
    wait_cycles(20);
    bench.axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    bench.axi_write(ADDR_IRQ_STATUS, 32'd2);
    bench.axi_read(ADDR_STATUS);
    bench.axi_read(ADDR_IRQ_STATUS);
    bench.axi_write(ADDR_ID, 32'd0);
    bench.axi_read(ADDR_ID);
    axi_wait();
    frame_gap(5000);
    bench.axi_write(ADDR_IRQ_ENABLE, 32'd3, 4'h0);
    bench.axi_write(ADDR_IRQ_STATUS, 32'd1, 4'h0);
    bench.axi_read(ADDR_IRQ_STATUS);
    bench.axi_write(ADDR_IRQ_STATUS, 32'd1);
    bench.axi_read(ADDR_IRQ_STATUS);
    bench.axi_read(ADDR_STATUS);
    axi_wait();
    send_frame(2, 32, KIND_SWEEP);
    drain();
  endtask

  // One engine run on a single bin of window 5, whose curve the next frame reads
  task automatic test_clear();
    pair_t p;
    reset_block(RESET_CYCLES);
    bench.axi_write(12'h240, 32'h0000_4000);
    bench.axi_write(ADDR_CTRL, 32'd3);
    axi_wait();
    wait_init();

    for (int x = 0; x < 200; x++) begin
      p = '0;
      p.win0 = 4'd5;
      p.win1 = 4'd5;
      p.rgb0 = grey(150);
      p.rgb1 = grey(150);
      p.sof = x == 0;
      p.eof = x == 199;
      p.eol = p.eof;
      bench.push_pair(p, 0, 1, 1'b1);
    end
    wait_source();
    wait_cycles(4400);

    // Engine off, so the frame below only reads the curve
    bench.axi_write(ADDR_CTRL, 32'd2);
    axi_wait();
    wait_cycles(UPDATE_WINDOW + 4);
    for (int x = 0; x < 16; x++) begin
      p = '0;
      p.win0 = 4'd5;
      p.win1 = 4'd5;
      p.rgb0 = grey(144 + x);
      p.rgb1 = p.rgb0;
      p.sof = x == 0;
      p.eof = x == 15;
      p.eol = p.eof;
      bench.push_pair(p, 0, 1, 1'b1);
    end
    wait_source();
    drain();
  endtask


  initial begin
    bench = new();
    bench.setup();
    cycle = 0;
    clk = 1'b0;
    fabric_clk = 1'b0;
    cfg_phase = 1'b0;
    scan_en = 1'b0;
    apply_drive(bench.drive);
    fork
      run_core_clock();
      run_fabric_clock();
    join_none

    // Some cycles of an undefined state before the first reset
    wait_cycles($urandom_range(3, 9));
    case (bench.test_name)
      "workload": test_workload();
      "bins": test_bins();
      "gaps": test_gaps();
      "update": test_update();
      "overrun": test_overrun();
      "reset_frame": test_reset_frame();
      "reset_axi": test_reset_axi();
      "extremes": test_extremes();
      "init": test_init();
      "registers": test_registers();
      "clear": test_clear();
      default: bench.fail($sformatf("unknown test %s", bench.test_name));
    endcase
    axi_wait();
    drain();
    if (bench.expect_queue.size() != 0) bench.fail("pairs still expected at the end");
    bench.finish_run_report();
  end

  // Backstop if the clock or the test itself stops
  initial begin
    #1ms;
    $display("watchdog: simulated time limit");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
