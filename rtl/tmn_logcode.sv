// Log code of a linear level, 256 codes per octave, saturating at both ends
module tmn_logcode (
  input  logic [24:0] value,
  output logic [11:0] code
);

  import tmn_tables_pkg::LOG2_FRAC;

  // Leading one among bits 23:8, found by normalizing in four steps of 8, 4, 2 and 1
  // bits: each step keeps the word if its top bits hold a one and shifts it up
  // otherwise. The leading one ends in bit 23, the shift is 15 - octave, and the
  // steps' decisions are the octave's bits.
  logic [3:0]  octave;
  logic [23:0] step8;
  logic [23:0] step4;
  logic [23:0] step2;
  logic [23:0] normal;
  logic [7:0]  mantissa;

  assign octave[3] = |value[23:16];
  assign step8 = octave[3] ? value[23:0] : {value[15:0], 8'd0};
  assign octave[2] = |step8[23:20];
  assign step4 = octave[2] ? step8 : {step8[19:0], 4'd0};
  assign octave[1] = |step4[23:22];
  assign step2 = octave[1] ? step4 : {step4[21:0], 2'd0};
  assign octave[0] = step2[23];
  assign normal = octave[0] ? step2 : {step2[22:0], 1'b0};
  assign mantissa = normal[22:15];

  always_comb begin
    if (value[24]) begin
      code = 12'd4095;
    end else if (value[23:8] == 16'd0) begin
      code = 12'd0;
    end else begin
      code = {octave, LOG2_FRAC[mantissa]};
    end
  end

endmodule
