// Restoring divider, two quotient bits a cycle

module divider #(
  parameter int NUMERATOR_WIDTH = 32,
  parameter int DENOMINATOR_WIDTH = 16,
  parameter int QUOTIENT_WIDTH = 23,
  parameter int STEPS = 24
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  input  logic                         negative,
  input  logic [NUMERATOR_WIDTH-1:0]   numerator,
  input  logic [DENOMINATOR_WIDTH-1:0] denominator,
  output logic                         done,
  output logic [23:0]                  quotient
);

  localparam int CYCLES = STEPS / 2;
  localparam logic [STEPS-1:0] LIMIT = STEPS'((64'd1 << QUOTIENT_WIDTH) - 64'd1);

  logic [4:0]                   count;
  logic [DENOMINATOR_WIDTH-1:0] divisor;
  logic [DENOMINATOR_WIDTH-1:0] remainder;
  logic [STEPS-1:0]             pending_bits;
  logic [STEPS-1:0]             bits;
  logic                         result_negative;
  logic                         result_zero;
  logic                         result_over;

  // two restoring steps
  logic [DENOMINATOR_WIDTH:0]   trial_first;
  logic [DENOMINATOR_WIDTH-1:0] remainder_first;
  logic                         bit_first;
  logic [DENOMINATOR_WIDTH:0]   trial_second;
  logic [DENOMINATOR_WIDTH-1:0] remainder_second;
  logic                         bit_second;

  assign trial_first = {remainder, pending_bits[STEPS-1]};
  assign bit_first = (trial_first >= {1'b0, divisor});
  assign remainder_first = bit_first ? DENOMINATOR_WIDTH'(trial_first - {1'b0, divisor})
                                     : trial_first[DENOMINATOR_WIDTH-1:0];
  assign trial_second = {remainder_first, pending_bits[STEPS-2]};
  assign bit_second = (trial_second >= {1'b0, divisor});
  assign remainder_second = bit_second ? DENOMINATOR_WIDTH'(trial_second - {1'b0, divisor})
                                       : trial_second[DENOMINATOR_WIDTH-1:0];

  // Load the operands. A numerator whose top part already reaches the divisor gives the limit, and so does a zero
  // divisor under a nonzero numerator.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      divisor <= '0;
      remainder <= '0;
      pending_bits <= '0;
      bits <= '0;
      result_negative <= 1'b0;
      result_zero <= 1'b1;
      result_over <= 1'b0;
    end else if (start) begin
      count <= 5'(CYCLES);
      divisor <= denominator;
      remainder <= DENOMINATOR_WIDTH'(numerator >> STEPS);
      pending_bits <= numerator[STEPS-1:0];
      bits <= '0;
      result_negative <= negative;
      result_zero <= (numerator == '0);
      result_over <= ((numerator >> STEPS) >= NUMERATOR_WIDTH'(denominator));
    end else if (count != 5'd0) begin
      count <= count - 5'd1;
      remainder <= remainder_second;
      pending_bits <= {pending_bits[STEPS-3:0], 2'b00};
      bits <= {bits[STEPS-3:0], bit_first, bit_second};
    end
  end

  assign done = (count == 5'd1);

  // limit and sign
  logic [STEPS-1:0] magnitude;

  assign magnitude = (result_over || bits > LIMIT) ? LIMIT : bits;
  assign quotient = result_zero ? 24'd0 : result_negative ? 24'(-$signed({1'b0, magnitude})) : 24'(magnitude);

endmodule
