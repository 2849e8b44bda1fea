// 16-bit ALU of the EX stage
module pec_alu (
  input  logic [3:0]  fn,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] result
);

  import pec_pkg::*;

  logic [16:0] difference;
  logic [15:0] reverse_difference;
  logic        less;

  // a - b in 17 bits gives the signed order; b - a runs beside it for ABSD
  assign difference = {a[15], a} - {b[15], b};
  assign reverse_difference = b - a;
  assign less = difference[16];

  always_comb begin
    unique case (fn)
      OP_ADD[3:0]: result = a + b;
      OP_SUB[3:0]: result = difference[15:0];
      OP_MIN[3:0]: result = less ? a : b;
      OP_MAX[3:0]: result = less ? b : a;
      OP_ABSD[3:0]: result = less ? reverse_difference : difference[15:0];
      OP_AND[3:0]: result = a & b;
      OP_OR[3:0]: result = a | b;
      OP_XOR[3:0]: result = a ^ b;
      OP_SHL[3:0]: result = a << b[3:0];
      OP_SHR[3:0]: result = a >> b[3:0];
      OP_SRA[3:0]: result = $signed(a) >>> b[3:0];
      default: result = b;
    endcase
  end

endmodule
