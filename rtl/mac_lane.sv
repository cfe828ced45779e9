// Multiply-accumulate lane

module mac_lane #(
  parameter int SHIFT_COUNT = 10,
  parameter int SHIFTS [SHIFT_COUNT] = '{6, 10, 11, 16, 17, 18, 20, 21, 22, 24}
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // fetch cycle
  input  logic                   issue,
  input  logic [23:0]            operand_a,
  input  logic [17:0]            operand_b,
  input  logic                   negate,
  input  logic                   start,
  input  logic [47:0]            start_value,

  // carry-propagate cycle, then the saturated result
  input  logic [SHIFT_COUNT-1:0] shift_select,
  output logic                   result_valid,
  output logic [23:0]            result,
  output logic [23:0]            result_low
);

  localparam int DIGITS = 9;
  localparam logic [47:0] SIGN_CONSTANT = 48'hFEAA_AB00_0000;

  logic [23:0]       multiplicand;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;
  logic              restart;
  logic [47:0]       restart_value;
  logic              multiply_valid;

  logic [47:0] accumulator_sum;
  logic [47:0] accumulator_carry;

  // Booth digits of the multiplier
  logic [DIGITS-1:0] next_one;
  logic [DIGITS-1:0] next_two;
  logic [DIGITS-1:0] next_negative;
  logic [18:0]       multiplier_bits;

  assign multiplier_bits = {operand_b, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : booth
    logic low;
    logic middle;
    logic high;
    assign low = multiplier_bits[2*digit];
    assign middle = multiplier_bits[2*digit+1];
    assign high = multiplier_bits[2*digit+2];
    assign next_one[digit] = middle ^ low;
    assign next_two[digit] = (high & ~middle & ~low) | (~high & middle & low);

    // Negating every digit negates the product, so a subtraction costs nothing here.
    assign next_negative[digit] = high ^ negate;
  end

  // Register the operands with the multiplier already Booth coded, to shorten the multiply cycle.
  always_ff @(posedge clk) begin
    if (issue) begin
      multiplicand <= operand_a;
      digit_one <= next_one;
      digit_two <= next_two;
      digit_negative <= next_negative;
      restart <= start;
      restart_value <= start_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      multiply_valid <= issue;
      result_valid <= multiply_valid;
    end
  end

  // partial product rows
  logic [DIGITS+2:0][47:0] rows;
  logic [24:0]             extended;
  logic [24:0]             doubled;
  logic [47:0]             negative_bits;

  assign extended = {multiplicand[23], multiplicand};
  assign doubled = {multiplicand, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : partial
    logic [24:0] selected;
    logic [24:0] product_row;
    assign selected = ({25{digit_one[digit]}} & extended) | ({25{digit_two[digit]}} & doubled);
    assign product_row = selected ^ {25{digit_negative[digit]}};

    // Invert the row's sign bit; the sign constant supplies the rest of its extension.
    assign rows[digit+2] = 48'({~product_row[24], product_row[23:0]}) << (2 * digit);
  end

  always_comb begin
    negative_bits = SIGN_CONSTANT;
    for (int digit = 0; digit < DIGITS; digit++) begin
      negative_bits[2*digit] = digit_negative[digit];
    end
  end

  // accumulator rows
  assign rows[0] = restart ? restart_value : accumulator_sum;
  assign rows[1] = restart ? 48'd0 : accumulator_carry;
  assign rows[DIGITS+2] = negative_bits;

  // reduce to carry-save form
  logic [47:0] next_sum;
  logic [47:0] next_carry;

  mac_csa_tree #(
    .ROWS(DIGITS + 3),
    .WIDTH(48)
  ) u_tree (
    .rows(rows),
    .sum(next_sum),
    .carry(next_carry)
  );

  always_ff @(posedge clk) begin
    if (multiply_valid) begin
      accumulator_sum <= next_sum;
      accumulator_carry <= next_carry;
    end
  end

  logic [47:0] total;

  assign total = accumulator_sum + accumulator_carry;

  logic [47:SHIFTS[0]]    total_kept;
  logic [SHIFTS[0]-1:0]   total_low;
  logic [SHIFT_COUNT-1:0] kept_shift;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      total_kept <= total[47:SHIFTS[0]];
      total_low <= total[SHIFTS[0]-1:0];
      kept_shift <= shift_select;
    end
  end

  // low half of the sum, unsaturated
  assign result_low = {total_kept[23:SHIFTS[0]], total_low};

  // shift right and saturate, in the cycle after result_valid
  always_comb begin
    result = '0;
    for (int index = 0; index < SHIFT_COUNT; index++) begin
      if (kept_shift[index]) begin
        if ((total_kept >> (SHIFTS[index] - SHIFTS[0] + 23)) == ({(48 - SHIFTS[0]){1'b1}} >> (SHIFTS[index] - SHIFTS[0] + 23))
            || (total_kept >> (SHIFTS[index] - SHIFTS[0] + 23)) == '0) begin
          result = result | total_kept[SHIFTS[index] +: 24];
        end else begin
          result = result | (total_kept[47] ? 24'h80_0000 : 24'h7F_FFFF);
        end
      end
    end
  end

endmodule
