// Sine table lookup

module sine_lookup (
  input  logic        clk,
  input  logic        rst_n,

  // step timing
  input  logic [5:0]  ms_slot,
  input  logic        take,
  input  logic        ms_run_start,
  input  logic        running,
  input  logic [15:0] in_plant_angle,

  // sine table macro
  output logic        sine_read,
  output logic [7:0]  sine_address,
  input  logic [31:0] sine_data,

  // set used by part A of this step
  output logic [17:0] cos_a,
  output logic [17:0] cos_b,
  output logic [17:0] cos_c,
  output logic [17:0] sin_a,
  output logic [17:0] sin_b,
  output logic [17:0] sin_c,

  // set of the step before, used by part B1
  output logic [17:0] cos_previous_a,
  output logic [17:0] cos_previous_b,
  output logic [17:0] cos_previous_c,
  output logic [17:0] sin_previous_a,
  output logic [17:0] sin_previous_b,
  output logic [17:0] sin_previous_c,
  output logic [17:0] cos_double_a,
  output logic [17:0] cos_double_b,
  output logic [17:0] cos_double_c
);

  localparam int READS = 9;

  // angle sampled before every machine step, the first of a run included
  logic [15:0] angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= '0;
    end else if (take || ms_run_start) begin
      angle <= in_plant_angle;
    end
  end

  // Read n serves phase n / 3: s at theta, c at theta + 0x4000, c2 at 2 theta + 0x4000.
  logic [15:0] phase_angle;
  logic [15:0] lookup_angle;
  logic [1:0]  phase;
  logic [1:0]  kind;
  logic        request;

  always_comb begin
    phase = 2'd0;
    kind = 2'd0;
    for (int index = 0; index < READS; index++) begin
      if (ms_slot == 6'(index)) begin
        phase = 2'(index / 3);
        kind = 2'(index % 3);
      end
    end
  end

  always_comb begin
    case (phase)
      2'd1:    phase_angle = angle - 16'h5555;
      2'd2:    phase_angle = angle + 16'h5555;
      default: phase_angle = angle;
    endcase
    case (kind)
      2'd1:    lookup_angle = phase_angle + 16'h4000;
      2'd2:    lookup_angle = {phase_angle[14:0], 1'b0} + 16'h4000;
      default: lookup_angle = phase_angle;
    endcase
  end

  assign request = running && (ms_slot < 6'(READS));

  // read pipeline: address, macro, capture, tree, sum, coefficient
  logic [4:0]      read_valid;
  logic [4:0][3:0] read_tag;
  logic [4:0][7:0] read_fraction;
  logic [7:0]      address_index;
  logic            tree_valid;
  logic [3:0]      tree_tag;
  logic [25:0]     tree_sum;
  logic [25:0]     tree_carry;
  logic [31:0]     word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      tree_valid <= 1'b0;
    end else begin
      read_valid <= {read_valid[3:0], request};
      tree_valid <= read_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    address_index <= lookup_angle[15:8];
    read_tag <= {read_tag[3:0], {phase, kind}};
    read_fraction <= {read_fraction[3:0], lookup_angle[7:0]};
    word <= sine_data;
  end

  assign sine_read = read_valid[0];
  assign sine_address = address_index;

  // 2 S times 256 plus 2 D times f, so that the coefficient sits at bits 25:8 of the sum
  logic [8:0][25:0] terms;
  logic [25:0]      next_sum;
  logic [25:0]      next_carry;
  logic [25:0]      difference;
  logic [25:0]      sample;

  assign difference = 26'(signed'({word[31:16], 1'b0}));
  assign sample = {word[15], word[15:0], 9'd0};
  assign terms[8] = sample;
  for (genvar position = 0; position < 8; position++) begin : fraction_bits
    assign terms[position] = read_fraction[4][position] ? (difference << position) : 26'd0;
  end

  mac_csa_tree #(
    .ROWS(9),
    .WIDTH(26)
  ) u_tree (
    .rows(terms),
    .sum(next_sum),
    .carry(next_carry)
  );

  always_ff @(posedge clk) begin
    tree_sum <= next_sum;
    tree_carry <= next_carry;
    tree_tag <= read_tag[4];
  end

  // The low bits only carry into the coefficient.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] coefficient;
  logic        coefficient_valid;
  logic [3:0]  coefficient_tag;

  assign total = tree_sum + tree_carry;

  // register the coefficient ahead of the set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_valid <= 1'b0;
    end else begin
      coefficient_valid <= tree_valid;
    end
  end

  always_ff @(posedge clk) begin
    coefficient <= total[25:8];
    coefficient_tag <= tree_tag;
  end

  // set under construction, then current and previous sets
  logic [2:0][17:0] build_sin;
  logic [2:0][17:0] build_cos;
  logic [2:0][17:0] build_double;
  logic [2:0][17:0] current_sin;
  logic [2:0][17:0] current_cos;
  logic [2:0][17:0] current_double;
  logic [2:0][17:0] previous_sin;
  logic [2:0][17:0] previous_cos;
  logic [2:0][17:0] previous_double;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_sin <= '0;
      build_cos <= '0;
      build_double <= '0;
      current_sin <= '0;
      current_cos <= '0;
      current_double <= '0;
      previous_sin <= '0;
      previous_cos <= '0;
      previous_double <= '0;
    end else begin
      if (coefficient_valid) begin
        case (coefficient_tag[1:0])
          2'd0:    build_sin[coefficient_tag[3:2]] <= coefficient;
          2'd1:    build_cos[coefficient_tag[3:2]] <= coefficient;
          default: build_double[coefficient_tag[3:2]] <= coefficient;
        endcase
      end

      // shift the sets at every machine-step edge
      if (take) begin
        current_sin <= build_sin;
        current_cos <= build_cos;
        current_double <= build_double;
        previous_sin <= current_sin;
        previous_cos <= current_cos;
        previous_double <= current_double;
      end
    end
  end

  assign sin_a = current_sin[0];
  assign sin_b = current_sin[1];
  assign sin_c = current_sin[2];
  assign cos_a = current_cos[0];
  assign cos_b = current_cos[1];
  assign cos_c = current_cos[2];
  assign sin_previous_a = previous_sin[0];
  assign sin_previous_b = previous_sin[1];
  assign sin_previous_c = previous_sin[2];
  assign cos_previous_a = previous_cos[0];
  assign cos_previous_b = previous_cos[1];
  assign cos_previous_c = previous_cos[2];
  assign cos_double_a = previous_double[0];
  assign cos_double_b = previous_double[1];
  assign cos_double_c = previous_double[2];

endmodule
