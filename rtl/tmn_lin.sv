// Piecewise-linear EOTF of one colour component. The transfer function and the
// top bits of the code pick a base point and a step from the table, and the
// step is scaled by the offset within the segment. The first stage only
// registers the code, because the transfer function arrives through the
// window selection.
module tmn_lin
  import tmn_pkg::*;
  import tmn_tables_pkg::*;
#(
  parameter int SEGMENTS = LIN_SEGMENTS
) (
  input  logic        clk,
  input  logic [9:0]  code,
  input  logic [1:0]  tf,
  // one copy for each row of the gamut matrix that reads it
  output logic [2:0][23:0] lin
);

  localparam int BITS = (SEGMENTS == 16) ? 4 : (SEGMENTS == 64) ? 6 : 5;
  localparam int SHIFT = 10 - BITS;
  localparam int ENTRIES = 4 * SEGMENTS;
  localparam int WIDTH = 24 + SHIFT;

  function automatic logic [23:0] point(input int transfer, input int index);
    if (SEGMENTS == 16) begin
      return LIN_TABLE_16[transfer][index];
    end
    if (SEGMENTS == 64) begin
      return LIN_TABLE_64[transfer][index];
    end
    return LIN_TABLE_32[transfer][index];
  endfunction

  // Entries are indexed by {tf, segment}, and tf 3 repeats the gamma 2.4 table.
  function automatic logic [ENTRIES-1:0][23:0] base_points();
    logic [ENTRIES-1:0][23:0] points;
    for (int transfer = 0; transfer < 4; transfer++) begin
      for (int index = 0; index < SEGMENTS; index++) begin
        points[transfer * SEGMENTS + index] = point((transfer < 2) ? transfer : 2, index);
      end
    end
    return points;
  endfunction

  function automatic logic [ENTRIES-1:0][23:0] step_sizes();
    logic [ENTRIES-1:0][23:0] steps;
    for (int transfer = 0; transfer < 4; transfer++) begin
      for (int index = 0; index < SEGMENTS; index++) begin
        steps[transfer * SEGMENTS + index] = point((transfer < 2) ? transfer : 2, index + 1)
                                           - point((transfer < 2) ? transfer : 2, index);
      end
    end
    return steps;
  endfunction

  localparam logic [ENTRIES-1:0][23:0] BASE = base_points();
  localparam logic [ENTRIES-1:0][23:0] STEP = step_sizes();

  // Input register
  logic [9:0] code_q;
  logic [1:0] tf_q;

  always_ff @(posedge clk) begin
    code_q <= code;
    tf_q <= tf;
  end

  // Table lookup
  logic [BITS+1:0]  entry;
  logic [23:0]      base_q;
  logic [23:0]      step_q;
  logic [SHIFT-1:0] offset_q;

  assign entry = {tf_q, code_q[9:SHIFT]};

  always_ff @(posedge clk) begin
    base_q <= BASE[entry];
    step_q <= STEP[entry];
    offset_q <= code_q[SHIFT-1:0];
  end

  // Step times offset, carry-save with the base point
  logic [SHIFT:0][WIDTH-1:0] addends;
  logic [1:0][WIDTH-1:0]     partial;
  logic [1:0][WIDTH-1:0]     partial_q;

  for (genvar b = 0; b < SHIFT; b++) begin : g_step
    assign addends[b] = offset_q[b] ? WIDTH'(step_q) << b : '0;
  end

  assign addends[SHIFT] = {base_q, SHIFT'(0)};

  tmn_csa_tree #(
    .ROWS    (SHIFT + 1),
    .WIDTH   (WIDTH),
    .OUTPUTS (2)
  ) u_tree (
    .rows    (addends),
    .reduced (partial)
  );

  always_ff @(posedge clk) begin
    partial_q <= partial;
  end

  // Final add
  logic [WIDTH-1:0]  total;
  logic [2:0][23:0]  lin_q;

  tmn_prefix_add #(
    .WIDTH (WIDTH)
  ) u_add (
    .a         (partial_q[0]),
    .b         (partial_q[1]),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out ()
  );

  for (genvar copy = 0; copy < 3; copy++) begin : g_copy
    (* keep *) always_ff @(posedge clk) begin
      lin_q[copy] <= total[WIDTH-1:SHIFT];
    end
  end

  assign lin = lin_q;

endmodule
