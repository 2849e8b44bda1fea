// Signed 16x16 multiplier in two stages. EX forms the exact 32-bit product
// and registers it with the shift. MW shifts it right, rounds half-up by adding
// the last bit shifted out, saturates, adds the accumulator and saturates
// again; the inner rounding carry is folded into the accumulator adder.
module pec_mul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // EX
  input  logic        enable,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [3:0]  shift,

  // MW
  input  logic [15:0] accumulator,
  output logic [15:0] result
);

  logic [31:0] product_q;
  logic [3:0]  shift_q;

  // product register, behind a clock gate
  logic product_clk;

  pec_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
      shift_q <= '0;
    end else begin
      product_q <= $signed(a) * $signed(b);
      shift_q <= shift;
    end
  end

  // shift and round bit
  logic [31:0] shifted;
  logic [15:0] round_bits;
  logic        round_bit;

  assign shifted = $signed(product_q) >>> shift_q;
  assign round_bits = {product_q[14:0], 1'b0};
  assign round_bit = round_bits[shift_q];

  // saturate the rounded product
  logic over_high;
  logic over_low;
  logic round_to_high;
  logic inner_high;
  logic inner_low;

  assign over_high = !shifted[31] && (shifted[30:15] != '0);
  assign over_low = shifted[31] && (shifted[30:15] != '1);
  assign round_to_high = round_bit && (shifted[15:0] == 16'h7fff);
  assign inner_high = over_high || (round_to_high && !over_low);
  assign inner_low = over_low;

  logic [15:0] addend;
  logic        carry;

  always_comb begin
    if (inner_high) begin
      addend = 16'h7fff;
    end else if (inner_low) begin
      addend = 16'h8000;
    end else begin
      addend = shifted[15:0];
    end
  end

  assign carry = round_bit && !inner_high && !inner_low;

  // accumulate and saturate
  logic [16:0] sum;

  assign sum = {accumulator[15], accumulator} + {addend[15], addend} + 17'(carry);

  always_comb begin
    if (sum[16] != sum[15]) begin
      result = sum[16] ? 16'h8000 : 16'h7fff;
    end else begin
      result = sum[15:0];
    end
  end

endmodule
