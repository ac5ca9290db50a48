// Two-operand adder with a carry in, written out as a Kogge-Stone prefix tree. The
// generate and propagate nets of every level are kept, because technology mapping
// otherwise folds a plain '+' into a ripple chain of majority gates, which its own
// delay model accepts and which missed the clock by up to 300 ps after placement.
module tmn_prefix_add #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] half_sum;

  // generate and propagate of each level; level 0 folds the carry in into bit 0
  logic [LEVELS:0][WIDTH-1:0] generate_level;
  logic [LEVELS:0][WIDTH-1:0] propagate_level;

  assign half_sum = a ^ b;
  assign generate_level[0] = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
  assign propagate_level[0] = half_sum;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    (* keep *) logic [WIDTH-1:0] generate_next;
    (* keep *) logic [WIDTH-1:0] propagate_next;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_combine
        assign generate_next[i] = generate_level[level][i]
                                | (propagate_level[level][i] & generate_level[level][i - SPAN]);
        assign propagate_next[i] = propagate_level[level][i] & propagate_level[level][i - SPAN];
      end else begin : g_pass
        assign generate_next[i] = generate_level[level][i];
        assign propagate_next[i] = propagate_level[level][i];
      end
    end

    assign generate_level[level + 1] = generate_next;
    assign propagate_level[level + 1] = propagate_next;
  end

  // carry into each bit
  logic [WIDTH-1:0] carry;

  if (WIDTH > 1) begin : g_carry
    assign carry = {generate_level[LEVELS][WIDTH-2:0], carry_in};
  end else begin : g_carry_one
    assign carry = carry_in;
  end

  assign sum = half_sum ^ carry;
  assign carry_out = generate_level[LEVELS][WIDTH-1];

endmodule
