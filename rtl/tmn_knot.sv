// Knot read of one lane from its own copy of the curve tables, eight 256x64 banks
// (bank = win[2:0], word = {win[3], knot[7:1]}, half = knot[0]). A pixel read drives
// the selected bank directly, so the macro holds the address, and the bank mux, half
// select and unity forcing are registered one cycle later as the knot word. Engine
// accesses pass a lane-group register and a register in each pair's channel, and a
// channel register that holds an engine request takes over its two banks' inputs.
module tmn_knot (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_req,
  input  logic [3:0]  pix_win,
  input  logic [7:0]  pix_knot,
  input  logic        pix_unity,
  output logic [15:0] knot_value,
  output logic [15:0] knot_slope,

  input  logic        eng_rd,
  input  logic        eng_wr,
  input  logic        eng_all,
  input  logic [2:0]  eng_bank,
  input  logic [7:0]  eng_addr,
  input  logic [63:0] eng_wdata,
  output logic [63:0] eng_rdata
);

  localparam logic [31:0] UNITY_KNOT = {16'd4096, 16'd0};

  // pixel address and bank enables
  logic [7:0] pixel_address;
  logic [7:0] pixel_enable;

  assign pixel_address = {pix_win[3], pix_knot[7:1]};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      pixel_enable[b] = pix_req & ~pix_unity & (pix_win[2:0] == 3'(b));
    end
  end

  // lane-group register
  logic        group_read;
  logic        group_write;
  logic        group_all;
  logic [2:0]  group_bank;
  logic [7:0]  group_address;
  logic [63:0] group_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_read <= 1'b0;
      group_write <= 1'b0;
      group_all <= 1'b0;
    end else begin
      group_read <= eng_rd;
      group_write <= eng_wr;
      group_all <= eng_all;
    end
  end

  always_ff @(posedge clk) begin
    group_bank <= eng_bank;
    group_address <= eng_addr;
    group_data <= eng_wdata;
  end

  // channel registers, one per bank pair
  logic [3:0]       channel_active;
  logic [3:0]       channel_write;
  logic [3:0][1:0]  channel_enable;
  logic [3:0][7:0]  channel_address;
  logic [3:0][63:0] channel_data;

  // Each channel loads only for a request to its own pair. That keeps the four
  // copies apart in synthesis and leaves idle channels still.
  for (genvar p = 0; p < 4; p++) begin : g_channel
    logic [1:0] target;
    logic       load;

    assign target[0] = group_all | (group_bank == 3'(2 * p));
    assign target[1] = group_all | (group_bank == 3'(2 * p + 1));
    assign load = (group_read | group_write | group_all) & (|target);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        channel_active[p] <= 1'b0;
      end else begin
        channel_active[p] <= load;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        channel_write[p] <= group_write | group_all;
        channel_enable[p] <= target;
        channel_address[p] <= group_address;
        channel_data[p] <= group_data;
      end
    end
  end

  // engine read select at the lane-group centre
  logic       centre_read;
  logic [1:0] centre_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_read <= 1'b0;
    end else begin
      centre_read <= group_read;
    end
  end

  always_ff @(posedge clk) begin
    centre_pair <= group_bank[2:1];
  end

  // banks
  logic [7:0][63:0] bank_data;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    localparam int PAIR = b / 2;
    localparam int SIDE = b % 2;

    logic       bank_enable;
    logic       bank_write;
    logic [7:0] bank_address;

    assign bank_enable = channel_active[PAIR] ? channel_enable[PAIR][SIDE] : pixel_enable[b];
    assign bank_write = channel_active[PAIR] & channel_write[PAIR];
    assign bank_address = channel_active[PAIR] ? channel_address[PAIR] : pixel_address;

    tmn_curve_bank u_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (channel_data[PAIR]),
      .read_data  (bank_data[b])
    );
  end

  // Read selects, registered with the macro address. The pair and half selects are
  // registered once for every 16-bit slice of the word they steer, kept apart, so that
  // no select net crosses the word or needs a buffer chain.
  localparam int SLICES = 4;

  logic [3:0]             odd_select;
  logic [SLICES-1:0][1:0] pair_select;
  logic [SLICES-1:0]      half_select;
  logic       unity_select;
  logic       read_pending;

  for (genvar p = 0; p < 4; p++) begin : g_odd_select
    always_ff @(posedge clk) begin
      odd_select[p] <= channel_active[p] ? channel_enable[p][1] : pix_win[0];
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_select
    (* keep *) always_ff @(posedge clk) begin
      pair_select[s] <= centre_read ? centre_pair : pix_win[2:1];
      half_select[s] <= pix_knot[0];
    end
  end

  always_ff @(posedge clk) begin
    unity_select <= pix_unity;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= centre_read;
    end
  end

  // bank mux, first level in each channel
  logic [3:0][63:0] pair_data;
  logic [63:0]      read_word;
  logic [31:0]      read_half;

  for (genvar p = 0; p < 4; p++) begin : g_pair_mux
    assign pair_data[p] = odd_select[p] ? bank_data[2 * p + 1] : bank_data[2 * p];
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign read_word[16*s +: 16] = pair_data[pair_select[s]][16*s +: 16];
    assign read_half[8*s +: 8] = half_select[s] ? read_word[32 + 8*s +: 8] : read_word[8*s +: 8];
  end

  // knot word
  logic [31:0] knot_word;

  always_ff @(posedge clk) begin
    knot_word <= unity_select ? UNITY_KNOT : read_half;
  end

  assign knot_value = knot_word[31:16];
  assign knot_slope = knot_word[15:0];

  // engine read word, then its transport register toward the engine
  logic [63:0] engine_word;
  logic [63:0] engine_return;

  always_ff @(posedge clk) begin
    if (read_pending) begin
      engine_word <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    engine_return <= engine_word;
  end

  assign eng_rdata = engine_return;

  // The engine owns the banks only between frames.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        assert (!(channel_active[p] && (pixel_enable[2 * p] || pixel_enable[2 * p + 1])));
      end
    end
  end

endmodule
