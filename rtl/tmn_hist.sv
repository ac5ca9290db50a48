// Histogram collector of one lane, 16 windows x 64 bins of saturating 32-bit counters in
// four two-port 128x64 banks (bank = win[3:2], word = {win[1:0], bin[5:1]}, half = bin[0]).
// A counted pixel reads its word at the edge after it arrives and writes its incremented
// half under the write mask two edges later. An engine read reaches its bank through two
// request registers, and its clear (or an initialization clear) one edge after that, so
// that no engine read meets a write of its own word at one edge.
module tmn_hist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        count,
  input  logic [3:0]  win,
  input  logic [5:0]  bin,

  input  logic        eng_rd,
  input  logic        eng_all,
  input  logic [1:0]  eng_bank,
  input  logic [6:0]  eng_addr,
  output logic [63:0] eng_rdata
);

  // counter key {bank, word, half}
  logic [9:0] key;

  assign key = {win, bin};

  // engine requests
  logic       request_read;
  logic       request_all;
  logic [1:0] request_bank;
  logic [6:0] request_address;
  logic       macro_read;
  logic       macro_all;
  logic [1:0] macro_bank;
  logic [6:0] macro_address;
  logic       macro_active;
  logic       result_pending;
  logic       clear_read;
  logic       clear_all;
  logic [1:0] clear_bank;
  logic [6:0] clear_address;
  logic       clear_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_read <= 1'b0;
      request_all <= 1'b0;
      macro_read <= 1'b0;
      macro_all <= 1'b0;
      result_pending <= 1'b0;
      clear_read <= 1'b0;
      clear_all <= 1'b0;
    end else begin
      request_read <= eng_rd;
      request_all <= eng_all;
      macro_read <= request_read;
      macro_all <= request_all;
      result_pending <= macro_read;
      clear_read <= macro_read;
      clear_all <= macro_all;
    end
  end

  always_ff @(posedge clk) begin
    request_bank <= eng_bank;
    request_address <= eng_addr;
    macro_bank <= request_bank;
    macro_address <= request_address;
    clear_bank <= macro_bank;
    clear_address <= macro_address;
  end

  assign macro_active = macro_read | macro_all;
  assign clear_active = clear_read | clear_all;

  // Pixel stages. A counted pixel's word is read at the edge after the pixel arrives
  // (read stage), its half is taken from the bank data and registered at the next edge,
  // and its incremented value is written at the edge after that (update stage). Two later
  // pixels can therefore read a counter before an earlier result reaches it: the one
  // right behind reads at an edge before the write, and the one two behind reads at the
  // edge of the write, where the macro returns the old word. Their keys are compared a
  // stage ahead, and the update stage takes the result from last_count (one ahead) or
  // from previous_count (two ahead) instead of the registered read, the nearer one first.
  logic        read_valid;
  logic [9:0]  read_key;
  logic        update_valid;
  logic [9:0]  update_key;
  logic        previous_valid;
  logic [9:0]  previous_key;
  logic [31:0] last_count;
  logic [31:0] previous_count;
  logic [31:0] next_count;
  logic        forward_last;
  logic        forward_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      update_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      read_valid <= count;
      update_valid <= read_valid;
      previous_valid <= update_valid;
    end
  end

  assign forward_last = update_valid & (read_key == update_key);
  assign forward_previous = previous_valid & (read_key == previous_key) & ~forward_last;

  always_ff @(posedge clk) begin
    read_key <= key;
    update_key <= read_key;
    previous_key <= update_key;
    last_count <= next_count;
    previous_count <= last_count;
  end

  // Bank ports. Each bank has its own copy of the engine's read-side access flag, which
  // steers its read address, and of its write-side flag, one edge later, which steers its
  // 64 write-data and mask bits and its write address; the copies are kept apart.
  logic [3:0]       read_enable;
  logic [3:0]       write_enable;
  logic [3:0]       bank_active;
  logic [3:0]       bank_clear;
  logic [3:0][63:0] bank_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [6:0]  read_address;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_active[b] <= 1'b0;
      end else begin
        bank_active[b] <= request_read | request_all;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_clear[b] <= 1'b0;
      end else begin
        bank_clear[b] <= macro_read | macro_all;
      end
    end

    assign read_address = bank_active[b] ? macro_address : key[7:1];
    assign write_address = bank_clear[b] ? clear_address : update_key[7:1];
    assign write_data = bank_clear[b] ? 64'd0 : {next_count, next_count};

    always_comb begin
      if (bank_clear[b]) begin
        write_mask = {64{1'b1}};
      end else if (update_key[0]) begin
        write_mask = {{32{1'b1}}, 32'd0};
      end else begin
        write_mask = {32'd0, {32{1'b1}}};
      end
    end

    assign read_enable[b] = bank_active[b] ? macro_read & (macro_bank == 2'(b)) : count & (key[9:8] == 2'(b));
    assign write_enable[b] = bank_clear[b] ? clear_all | (clear_read & (clear_bank == 2'(b)))
                                           : update_valid & (update_key[9:8] == 2'(b));

    tmn_hist_bank u_bank (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address),
      .read_data     (bank_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // Read selects, one-hot and registered with the macro read address. Each select is
  // registered once for every slice of the word it steers, 16 bits a copy, and so are
  // the update stage's source selects, so that no select net crosses the word or needs a
  // buffer chain; the copies are kept apart from each other through synthesis.
  localparam int SLICES = 4;

  logic [SLICES-1:0][3:0] bank_select;
  logic [SLICES-1:0]      low_select;
  logic [SLICES-1:0]      high_select;
  logic [SLICES-1:0]      take_read;
  logic [SLICES-1:0]      take_last;
  logic [SLICES-1:0]      take_previous;
  logic [1:0]             next_bank;

  assign next_bank = macro_active ? macro_bank : key[9:8];

  for (genvar s = 0; s < SLICES; s++) begin : g_select
    (* keep *) always_ff @(posedge clk) begin
      for (int b = 0; b < 4; b++) begin
        bank_select[s][b] <= (next_bank == 2'(b));
      end
      low_select[s] <= ~key[0];
      high_select[s] <= key[0];
      take_read[s] <= ~forward_last & ~forward_previous;
      take_last[s] <= forward_last;
      take_previous[s] <= forward_previous;
    end
  end

  // read stage: the bank word, and the counter's half registered for the update stage
  logic [63:0] read_word;
  logic [31:0] read_count;
  logic [31:0] read_count_q;
  logic [31:0] current_count;

  always_comb begin
    read_word = '0;
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < SLICES; s++) begin
        read_word[16*s +: 16] = read_word[16*s +: 16] | (bank_data[b][16*s +: 16] & {16{bank_select[s][b]}});
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_count
    assign read_count[8*s +: 8] = (read_word[8*s +: 8] & {8{low_select[s]}})
                                | (read_word[32 + 8*s +: 8] & {8{high_select[s]}});
  end

  always_ff @(posedge clk) begin
    read_count_q <= read_count;
  end

  // update stage: the counter's value before this pixel
  for (genvar s = 0; s < SLICES; s++) begin : g_current
    assign current_count[8*s +: 8] = (read_count_q[8*s +: 8] & {8{take_read[s]}})
                                   | (last_count[8*s +: 8] & {8{take_last[s]}})
                                   | (previous_count[8*s +: 8] & {8{take_previous[s]}});
  end

  // Saturating increment with the carries written out as nibble prefixes. The prefix
  // over the eight nibbles is a three-level tree whose nets are kept, because technology
  // mapping otherwise folded it into a 15-gate chain that missed the loop by 800 ps.
  logic [7:0]  nibble_full;
  logic [7:0]  nibble_carry;
  logic [31:0] carry;
  logic        saturated;

  (* keep *) logic [7:0] prefix_two;
  (* keep *) logic [7:0] prefix_four;
  (* keep *) logic [7:0] prefix_eight;

  for (genvar n = 0; n < 8; n++) begin : g_nibble
    assign nibble_full[n] = &current_count[4 * n +: 4];

    if (n == 0) begin : g_first_two
      assign prefix_two[n] = nibble_full[n];
    end else begin : g_two
      assign prefix_two[n] = nibble_full[n] & nibble_full[n - 1];
    end

    if (n < 2) begin : g_first_four
      assign prefix_four[n] = prefix_two[n];
    end else begin : g_four
      assign prefix_four[n] = prefix_two[n] & prefix_two[n - 2];
    end

    if (n < 4) begin : g_first_eight
      assign prefix_eight[n] = prefix_four[n];
    end else begin : g_eight
      assign prefix_eight[n] = prefix_four[n] & prefix_four[n - 4];
    end

    if (n == 0) begin : g_low
      assign nibble_carry[n] = 1'b1;
    end else begin : g_high
      assign nibble_carry[n] = prefix_eight[n - 1];
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_carry
    if (i % 4 == 0) begin : g_first
      assign carry[i] = nibble_carry[i / 4];
    end else begin : g_inner
      assign carry[i] = nibble_carry[i / 4] & (&current_count[i - 1 : i - i % 4]);
    end
  end

  assign saturated = prefix_eight[7];
  assign next_count = (current_count ^ carry) | {32{saturated}};

  // engine read word
  always_ff @(posedge clk) begin
    if (result_pending) begin
      eng_rdata <= read_word;
    end
  end

  // The engine owns the banks only between frames.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(macro_active && (count || read_valid || update_valid)));
      assert (!(clear_active && (count || update_valid)));
      assert (!(macro_read && clear_active && (macro_bank == clear_bank) && (macro_address == clear_address)));
      assert (bank_active == {4{macro_active}});
      assert (bank_clear == {4{clear_active}});
    end
  end

endmodule
