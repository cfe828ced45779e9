// Switch solver

module switch_solver
  import avesta_pkg::PHASE_LATENCY;
(
  input  logic             clk,
  input  logic             rst_n,

  // step timing
  input  logic [2:0]       sw_slot,
  input  logic             sw_start,
  input  logic             sw_start_live,
  input  logic             running,
  input  logic             take,

  // fractions from gate averaging
  input  logic [2:0][7:0]  duty_upper,
  input  logic [2:0][7:0]  duty_lower,
  input  logic [2:0][7:0]  duty_dead,

  // registered plant port
  input  logic [15:0]      in_plant_vdc,

  // companion set from the machine step
  input  logic             cset_commit,
  input  logic [17:0]      cset_y_a,
  input  logic [17:0]      cset_y_b,
  input  logic [17:0]      cset_y_c,
  input  logic [17:0]      cset_nu_a,
  input  logic [17:0]      cset_nu_b,
  input  logic [17:0]      cset_nu_c,
  input  logic [17:0]      cset_rs,
  input  logic [23:0]      cset_e_a,
  input  logic [23:0]      cset_e_b,
  input  logic [23:0]      cset_e_c,
  input  logic [23:0]      cset_en,
  input  logic [39:0]      cset_x_a,
  input  logic [39:0]      cset_x_b,
  input  logic [39:0]      cset_x_c,
  output logic             cset_valid,

  // conductance set memory
  input  logic [4:0]       ctrl_set_select,
  output logic             set_engine_read,
  output logic [7:0]       set_engine_address,
  input  logic [31:0]      set_read_data,

  // take of the machine step
  output logic [23:0]      vs_a,
  output logic [23:0]      vs_b,
  output logic [23:0]      vs_c,
  output logic [2:0]       vs_count,
  output logic [15:0]      r_leg_a,
  output logic [15:0]      r_leg_b,
  output logic [15:0]      r_leg_c,

  // phase outputs
  output logic             phase_valid,
  output logic [47:0]      phase_current,
  output logic [47:0]      phase_voltage,
  output logic             switch_step_pulse
);

  // Saturation
  // Overflow is read from the bits above the target width, which keeps a
  // comparator carry chain off the end of every adder.
  function automatic logic [23:0] saturate24(input logic signed [39:0] value);
    logic high;
    logic low;
    high = !value[39] && (value[38:23] != 16'h0000);
    low = value[39] && (value[38:23] != 16'hFFFF);
    if (high) begin
      return 24'h7FFFFF;
    end
    if (low) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [31:0] value);
    logic high;
    logic low;
    high = !value[31] && (value[30:15] != 16'h0000);
    low = value[31] && (value[30:15] != 16'hFFFF);
    if (high) begin
      return 16'h7FFF;
    end
    if (low) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // active companion set
  logic [2:0][9:0]  y_one;
  logic [2:0][9:0]  y_two;
  logic [2:0][9:0]  y_neg;
  logic [2:0][9:0]  nu_one;
  logic [2:0][9:0]  nu_two;
  logic [2:0][9:0]  nu_neg;
  logic [9:0]       rs_one;
  logic [9:0]       rs_two;
  logic [9:0]       rs_neg;
  logic [2:0][23:0] back_emf;
  logic [2:0][39:0] injection;
  logic [24:0]      neutral_emf_negated;

  // conductance set words
  logic [2:0][15:0] leg_resistance;
  logic [2:0][15:0] switch_drop;
  logic [2:0][15:0] diode_drop;

  // step progress, bit k high in cycle k of a live step
  // The stage k registers load at edge c0 + k, from the logic of cycle k - 1.
  logic [PHASE_LATENCY-1:0] live_phase;

  // loop registers
  logic [2:0][3:0]       stage0_source_one;
  logic [2:0][3:0]       stage0_source_two;
  logic [2:0][3:0]       stage0_source_neg;
  logic [2:0][3:0]       stage0_switch_one;
  logic [2:0][3:0]       stage0_switch_two;
  logic [2:0][3:0]       stage0_switch_neg;
  logic [2:0][3:0]       stage0_diode_one;
  logic [2:0][3:0]       stage0_diode_two;
  logic [2:0][3:0]       stage0_diode_neg;
  logic [15:0]           stage0_vdc;

  logic [2:0][1:0][37:0] stage1_vt;
  logic [2:0][1:0][40:0] stage1_drop;

  logic [2:0][21:0]      stage2_vth;
  logic [1:0][42:0]      stage2_drawn;

  logic [5:0][44:0]      stage3_neutral;
  logic [2:0][24:0]      stage3_vr_minus_emf;

  logic [27:0]           stage4_neutral;

  logic [23:0]           stage5_neutral;

  logic [2:0][47:0]      stage6_sum;
  logic [2:0][47:0]      stage6_carry;
  logic [2:0][24:0]      stage6_drive;

  logic [2:0][23:0]      stage7_current;
  logic [2:0][21:0]      stage7_fraction;

  // winding voltage registers
  logic [2:0][40:0]      voltage_sum;
  logic [2:0][40:0]      voltage_carry;
  logic [2:0][23:0]      voltage;
  logic [2:0][26:0]      accumulator;

  // Hold and activate the companion set
  loop_companion_set u_companion_set (
    .clk                (clk),
    .rst_n              (rst_n),
    .sw_start           (sw_start),
    .cset_commit        (cset_commit),
    .cset_y             ({cset_y_c, cset_y_b, cset_y_a}),
    .cset_nu            ({cset_nu_c, cset_nu_b, cset_nu_a}),
    .cset_rs            (cset_rs),
    .cset_e             ({cset_e_c, cset_e_b, cset_e_a}),
    .cset_en            (cset_en),
    .cset_x             ({cset_x_c, cset_x_b, cset_x_a}),
    .y_one              (y_one),
    .y_two              (y_two),
    .y_neg              (y_neg),
    .nu_one             (nu_one),
    .nu_two             (nu_two),
    .nu_neg             (nu_neg),
    .rs_one             (rs_one),
    .rs_two             (rs_two),
    .rs_neg             (rs_neg),
    .back_emf           (back_emf),
    .neutral_emf_negated(neutral_emf_negated),
    .injection          (injection),
    .cset_valid         (cset_valid)
  );

  // Read the conductance set
  loop_set_reader u_set_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .running        (running),
    .sw_slot        (sw_slot),
    .ctrl_set_select(ctrl_set_select),
    .engine_read    (set_engine_read),
    .engine_address (set_engine_address),
    .read_data      (set_read_data),
    .leg_resistance (leg_resistance),
    .switch_drop    (switch_drop),
    .diode_drop     (diode_drop)
  );

  assign r_leg_a = leg_resistance[0];
  assign r_leg_b = leg_resistance[1];
  assign r_leg_c = leg_resistance[2];

  // Track the live step through its cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_phase <= '0;
    end else begin
      live_phase <= {live_phase[PHASE_LATENCY-2:0], sw_start_live};
    end
  end

  // Stage 0: code the fractions
  // The sign of each current is known a cycle ahead, so the source fraction and the sign of the
  // drop are chosen here, and the loop starts from finished Booth digits.
  logic [2:0][3:0] source_one;
  logic [2:0][3:0] source_two;
  logic [2:0][3:0] source_neg;
  logic [2:0][3:0] switch_one;
  logic [2:0][3:0] switch_two;
  logic [2:0][3:0] switch_neg;
  logic [2:0][3:0] diode_one;
  logic [2:0][3:0] diode_two;
  logic [2:0][3:0] diode_neg;

  for (genvar leg = 0; leg < 3; leg++) begin : g_code
    logic       positive;
    logic [7:0] source_share;
    logic [7:0] switch_share;
    logic [3:0] switch_neg_plain;
    logic [3:0] diode_neg_plain;

    // choose the fraction tied to the upper rail
    assign positive = !stage7_current[leg][23];
    assign source_share = positive ? duty_upper[leg] : 8'd128 - duty_lower[leg];
    assign switch_share = 8'd128 - duty_dead[leg];

    loop_fraction_code u_code_source (
      .value(source_share),
      .one  (source_one[leg]),
      .two  (source_two[leg]),
      .neg  (source_neg[leg])
    );

    loop_fraction_code u_code_switch (
      .value(switch_share),
      .one  (switch_one[leg]),
      .two  (switch_two[leg]),
      .neg  (switch_neg_plain)
    );

    loop_fraction_code u_code_diode (
      .value(duty_dead[leg]),
      .one  (diode_one[leg]),
      .two  (diode_two[leg]),
      .neg  (diode_neg_plain)
    );

    // subtract the drop for a positive current
    assign switch_neg[leg] = (switch_one[leg] | switch_two[leg]) & (switch_neg_plain ^ {4{positive}});
    assign diode_neg[leg] = (diode_one[leg] | diode_two[leg]) & (diode_neg_plain ^ {4{positive}});
  end

  // Load the input registers at c0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_source_one <= '0;
      stage0_source_two <= '0;
      stage0_source_neg <= '0;
      stage0_switch_one <= '0;
      stage0_switch_two <= '0;
      stage0_switch_neg <= '0;
      stage0_diode_one  <= '0;
      stage0_diode_two  <= '0;
      stage0_diode_neg  <= '0;
      stage0_vdc        <= '0;
    end else if (sw_start_live) begin
      stage0_source_one <= source_one;
      stage0_source_two <= source_two;
      stage0_source_neg <= source_neg;
      stage0_switch_one <= switch_one;
      stage0_switch_two <= switch_two;
      stage0_switch_neg <= switch_neg;
      stage0_diode_one  <= diode_one;
      stage0_diode_two  <= diode_two;
      stage0_diode_neg  <= diode_neg;
      stage0_vdc        <= in_plant_vdc;
    end
  end

  // Stage 1: leg source voltages vt in carry-save form
  // The rows are 38 bits wide, although vt fits in 29, so that the pair still
  // sums to vt once shifted into the 41-bit leg drop sum of cycle 1.
  logic [2:0][1:0][37:0] vt_reduced;

  for (genvar leg = 0; leg < 3; leg++) begin : g_thevenin
    logic [3:0][37:0]  source_rows;
    logic [3:0][37:0]  switch_rows;
    logic [3:0][37:0]  diode_rows;
    logic [11:0][37:0] rows;
    logic [1:0]        spill;

    // vdc24 * vhi, with vdc24 = plant_vdc << 4
    csa_booth_rows #(
      .MULTIPLICAND_WIDTH(17),
      .DIGITS            (4),
      .WIDTH             (38),
      .SHIFT             (4)
    ) u_source (
      .multiplicand({1'b0, stage0_vdc}),
      .one         (stage0_source_one[leg]),
      .two         (stage0_source_two[leg]),
      .neg         (stage0_source_neg[leg]),
      .rows        (source_rows)
    );

    // drop over the on time
    csa_booth_rows #(
      .MULTIPLICAND_WIDTH(17),
      .DIGITS            (4),
      .WIDTH             (38),
      .SHIFT             (0)
    ) u_switch (
      .multiplicand({1'b0, switch_drop[leg]}),
      .one         (stage0_switch_one[leg]),
      .two         (stage0_switch_two[leg]),
      .neg         (stage0_switch_neg[leg]),
      .rows        (switch_rows)
    );

    // drop over the dead time
    csa_booth_rows #(
      .MULTIPLICAND_WIDTH(17),
      .DIGITS            (4),
      .WIDTH             (38),
      .SHIFT             (0)
    ) u_diode (
      .multiplicand({1'b0, diode_drop[leg]}),
      .one         (stage0_diode_one[leg]),
      .two         (stage0_diode_two[leg]),
      .neg         (stage0_diode_neg[leg]),
      .rows        (diode_rows)
    );

    // The two drops' top digits each owe a +1 at column 6. Their sum fills
    // columns 6 and 7 of the last source row, which starts at column 10.
    // The diode rows come last, because the drop of leg c arrives from the
    // memory in this cycle.
    assign spill = {stage0_switch_neg[leg][3] & stage0_diode_neg[leg][3],
                    stage0_switch_neg[leg][3] ^ stage0_diode_neg[leg][3]};
    assign rows = {diode_rows, source_rows[3] | (38'(spill) << 6), source_rows[2:0], switch_rows};

    csa_tree #(
      .ROWS    (12),
      .WIDTH   (38),
      .OUT_ROWS(2)
    ) u_tree (
      .rows  (rows),
      .result(vt_reduced[leg])
    );
  end

  // Product bank
  // Each large product of the loop falls in its own cycle of the step, so one
  // bank of three multipliers serves them all: R * ~i in cycle 0, rs * is in
  // cycle 1 (first multiplier only), nu * vr in cycle 2, Y * u in cycle 5 and
  // R * ~i' in cycle 7. The operands and digits of each use are registered at
  // the edge before it, which keeps the selection out of the product stages.
  logic                  use_leg;
  logic                  use_neutral;
  logic                  use_current;
  logic                  use_voltage;
  logic [2:0][23:0]      bank_multiplicand;
  logic [2:0][9:0]       bank_one;
  logic [2:0][9:0]       bank_two;
  logic [2:0][9:0]       bank_neg;
  logic [2:0][47:0]      bank_extra_early;
  logic [2:0][47:0]      bank_extra_late;
  logic [2:0][1:0][47:0] bank_result;
  logic [2:0][15:0]      step_resistance;
  logic [2:0][15:0]      resistance_word;
  logic [2:0][8:0]       resistance_one;
  logic [2:0][8:0]       resistance_two;
  logic [2:0][8:0]       resistance_neg;
  logic [23:0]           current_sum;
  logic [2:0][23:0]      vr;
  logic [2:0][23:0]      difference;
  logic [2:0][23:0]      current_next;

  assign use_leg = live_phase[0];
  assign use_neutral = live_phase[2];
  assign use_current = live_phase[5];
  assign use_voltage = live_phase[7];

  // Hold the leg resistance of the step
  // The set reader loads the next step's words before cycle 7, so the voltage term uses the copy taken at the start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_resistance <= '0;
    end else if (sw_start_live) begin
      step_resistance <= leg_resistance;
    end
  end

  // Code the leg resistance, the reader's word at c0 and the step copy at c0 + 7
  for (genvar phase = 0; phase < 3; phase++) begin : g_bank_code
    assign resistance_word[phase] = live_phase[6] ? step_resistance[phase] : leg_resistance[phase];

    loop_booth_code #(
      .WIDTH(16)
    ) u_code_resistance (
      .value(resistance_word[phase]),
      .one  (resistance_one[phase]),
      .two  (resistance_two[phase]),
      .neg  (resistance_neg[phase])
    );
  end

  // Sum the three currents with their fractions
  logic [35:0] current_total;

  assign current_total = 36'((48'($signed({stage7_current[0], stage7_fraction[0]}))
                              + 48'($signed({stage7_current[1], stage7_fraction[1]}))
                              + 48'($signed({stage7_current[2], stage7_fraction[2]}))) >> 12);
  assign current_sum = saturate24(40'($signed(current_total)));

  // Load the operands of the next use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_multiplicand <= '0;
      bank_one          <= '0;
      bank_two          <= '0;
      bank_neg          <= '0;
    end else if (sw_start_live) begin
      for (int phase = 0; phase < 3; phase++) begin
        bank_multiplicand[phase] <= ~stage7_current[phase];
        bank_one[phase]          <= {1'b0, resistance_one[phase]};
        bank_two[phase]          <= {1'b0, resistance_two[phase]};
        bank_neg[phase]          <= {1'b0, resistance_neg[phase]};
      end
    end else if (live_phase[0]) begin
      bank_multiplicand[0] <= current_sum;
      bank_one             <= 30'(rs_one);
      bank_two             <= 30'(rs_two);
      bank_neg             <= 30'(rs_neg);
    end else if (live_phase[1]) begin
      bank_multiplicand <= vr;
      bank_one          <= nu_one;
      bank_two          <= nu_two;
      bank_neg          <= nu_neg;
    end else if (live_phase[4]) begin
      bank_multiplicand <= difference;
      bank_one          <= y_one;
      bank_two          <= y_two;
      bank_neg          <= y_neg;
    end else if (live_phase[6]) begin
      for (int phase = 0; phase < 3; phase++) begin
        bank_multiplicand[phase] <= ~current_next[phase];
        bank_one[phase]          <= {1'b0, resistance_one[phase]};
        bank_two[phase]          <= {1'b0, resistance_two[phase]};
        bank_neg[phase]          <= {1'b0, resistance_neg[phase]};
      end
    end
  end

  // Add the extra rows of each use
  // Because -i = ~i + 1, R * ~i + R + 512 is 512 - R i, and the floor by 1024
  // of R * ~i' + R + (vth - vn) * 1024 + 511 is (vth - vn) - floor((R i' + 512) / 1024).
  // The rs * is rows are needed only modulo 2^45, the width of the neutral
  // tree, so they enter without sign extension.
  for (genvar phase = 0; phase < 3; phase++) begin : g_bank_extra
    logic [47:0] resistance_term;
    logic [47:0] current_term;
    logic [47:0] neutral_term;

    assign resistance_term = {48{use_leg | use_voltage}} & 48'(step_resistance[phase]);
    assign current_term = {48{use_current}} & {26'($signed(stage7_current[phase])), stage7_fraction[phase]};

    if (phase == 0) begin : g_emf
      assign neutral_term = {48{use_neutral}} & (48'($signed(neutral_emf_negated)) << 17);
    end else begin : g_drawn
      assign neutral_term = {48{use_neutral}} & (48'(stage2_drawn[phase - 1]) << 2);
    end

    assign bank_extra_early[phase] = resistance_term | current_term | neutral_term;
    assign bank_extra_late[phase] = ({48{use_voltage}} & {38'($signed(stage6_drive[phase])), 10'h1FF})
                                  | ({48{use_current}} & {42'($signed(injection[phase])), 6'd0})
                                  | ({48{use_leg}} & 48'd512);
  end

  loop_product_bank u_product_bank (
    .multiplicand(bank_multiplicand),
    .one         (bank_one),
    .two         (bank_two),
    .neg         (bank_neg),
    .extra_early (bank_extra_early),
    .extra_late  (bank_extra_late),
    .result      (bank_result)
  );

  // Stage 1: vt and the leg drop rows 512 - R i
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_vt   <= '0;
      stage1_drop <= '0;
    end else if (live_phase[0]) begin
      stage1_vt <= vt_reduced;
      for (int phase = 0; phase < 3; phase++) begin
        stage1_drop[phase][0] <= bank_result[phase][0][40:0];
        stage1_drop[phase][1] <= bank_result[phase][1][40:0];
      end
    end
  end

  // Stage 2: vth and vr carry-propagate, and rs * is from the bank
  logic [2:0][21:0] vth;

  for (genvar leg = 0; leg < 3; leg++) begin : g_leg_sum
    logic [3:0][40:0] rows;
    logic [1:0][40:0] reduced;
    logic [30:0]      total;

    assign vth[leg] = 22'((stage1_vt[leg][0][28:0] + stage1_vt[leg][1][28:0]) >> 7);

    // Subtract the leg drop from vt << 3 and round to a voltage
    assign rows = {stage1_drop[leg], {stage1_vt[leg][1], 3'b000}, {stage1_vt[leg][0], 3'b000}};

    csa_tree #(
      .ROWS    (4),
      .WIDTH   (41),
      .OUT_ROWS(2)
    ) u_tree (
      .rows  (rows),
      .result(reduced)
    );

    assign total = 31'((reduced[0] + reduced[1]) >> 10);
    assign vr[leg] = saturate24(40'($signed(total)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_vth   <= '0;
      stage2_drawn <= '0;
    end else if (live_phase[1]) begin
      stage2_vth      <= vth;
      stage2_drawn[0] <= bank_result[0][0][42:0];
      stage2_drawn[1] <= bank_result[0][1][42:0];
    end
  end

  // Stage 3: weighted leg sum nu * vr with rs * is and -en, and vr - e
  // The rs * is rows enter the second and third multipliers as (rows << 2),
  // and -en the first as (-en << 17), so the neutral tree of cycle 3 adds the
  // whole sum before its floor by 2^17.
  // vr is read from the bank's multiplicand register, which holds it in this
  // cycle only.
  logic [2:0][24:0] vr_minus_emf;

  for (genvar phase = 0; phase < 3; phase++) begin : g_emf
    assign vr_minus_emf[phase] = 25'($signed(bank_multiplicand[phase])) - 25'($signed(back_emf[phase]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_neutral      <= '0;
      stage3_vr_minus_emf <= '0;
    end else if (live_phase[2]) begin
      for (int phase = 0; phase < 3; phase++) begin
        stage3_neutral[2*phase]   <= bank_result[phase][0][44:0];
        stage3_neutral[2*phase+1] <= bank_result[phase][1][44:0];
      end
      stage3_vr_minus_emf <= vr_minus_emf;
    end
  end

  // Stage 4: neutral voltage before saturation
  logic [1:0][44:0] neutral_reduced;

  csa_tree #(
    .ROWS    (6),
    .WIDTH   (45),
    .OUT_ROWS(2)
  ) u_neutral_finish (
    .rows  (stage3_neutral),
    .result(neutral_reduced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_neutral <= '0;
    end else if (live_phase[3]) begin
      stage4_neutral <= 28'((neutral_reduced[0] + neutral_reduced[1]) >> 17);
    end
  end

  // Stage 5: saturated neutral voltage and phase differences u for the bank
  // The differences against both saturated neutral voltages are formed beside
  // the one against the raw sum, so the neutral saturation only steers a final
  // select and stays off the subtraction.
  logic [23:0] neutral;
  logic        neutral_high;
  logic        neutral_low;

  assign neutral = saturate24(40'($signed(stage4_neutral)));
  assign neutral_high = !stage4_neutral[27] && (stage4_neutral[26:23] != 4'b0000);
  assign neutral_low = stage4_neutral[27] && (stage4_neutral[26:23] != 4'b1111);

  for (genvar phase = 0; phase < 3; phase++) begin : g_difference
    logic [28:0] unsaturated;
    logic [25:0] below_high;
    logic [25:0] above_low;
    logic [23:0] difference_raw;
    logic [23:0] difference_high;
    logic [23:0] difference_low;

    // subtract the raw sum and both limits
    assign unsaturated = 29'($signed(stage3_vr_minus_emf[phase])) - 29'($signed(stage4_neutral));
    assign below_high = 26'($signed(stage3_vr_minus_emf[phase])) - 26'sd8388607;
    assign above_low = 26'($signed(stage3_vr_minus_emf[phase])) + 26'sd8388608;

    assign difference_raw = saturate24(40'($signed(unsaturated)));
    assign difference_high = saturate24(40'($signed(below_high)));
    assign difference_low = saturate24(40'($signed(above_low)));

    // pick by the neutral saturation
    assign difference[phase] = neutral_high ? difference_high
                             : neutral_low  ? difference_low
                             : difference_raw;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_neutral <= '0;
    end else if (live_phase[4]) begin
      stage5_neutral <= neutral;
    end
  end

  // Stage 6: product tree Y * u with the current, its fraction and the injection
  // The current is still the step's starting value here, because stage 7 loads
  // it only at the end of cycle 6.
  logic [2:0][24:0] drive;

  for (genvar phase = 0; phase < 3; phase++) begin : g_drive
    assign drive[phase] = 25'($signed(stage2_vth[phase])) - 25'($signed(stage5_neutral));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6_sum   <= '0;
      stage6_carry <= '0;
      stage6_drive <= '0;
    end else if (live_phase[5]) begin
      for (int phase = 0; phase < 3; phase++) begin
        stage6_sum[phase]   <= bank_result[phase][0];
        stage6_carry[phase] <= bank_result[phase][1];
      end
      stage6_drive <= drive;
    end
  end

  // Stage 7: new phase currents and fractions, whose signs steer the next step
  logic [2:0][21:0] fraction_next;

  for (genvar phase = 0; phase < 3; phase++) begin : g_current_sum
    logic [47:0] total;
    logic        high;
    logic        low;

    assign total = stage6_sum[phase] + stage6_carry[phase];
    assign high = !total[47] && (total[46:45] != 2'b00);
    assign low = total[47] && (total[46:45] != 2'b11);

    // drop the fraction of a saturated current
    assign current_next[phase] = high ? 24'h7FFFFF : (low ? 24'h800000 : total[45:22]);
    assign fraction_next[phase] = (high || low) ? 22'd0 : total[21:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage7_current  <= '0;
      stage7_fraction <= '0;
    end else if (live_phase[6]) begin
      stage7_current  <= current_next;
      stage7_fraction <= fraction_next;
    end
  end

  // Edge c0 + 8: winding voltage rows from the bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      voltage_sum   <= '0;
      voltage_carry <= '0;
    end else if (live_phase[7]) begin
      for (int phase = 0; phase < 3; phase++) begin
        voltage_sum[phase]   <= bank_result[phase][0][40:0];
        voltage_carry[phase] <= bank_result[phase][1][40:0];
      end
    end
  end

  // Edge c0 + 9: winding voltages
  logic [2:0][23:0] voltage_next;

  for (genvar phase = 0; phase < 3; phase++) begin : g_voltage_sum
    logic [30:0] total;

    assign total = 31'((voltage_sum[phase] + voltage_carry[phase]) >> 10);
    assign voltage_next[phase] = saturate24(40'($signed(total)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      voltage <= '0;
    end else if (live_phase[8]) begin
      voltage <= voltage_next;
    end
  end

  // Edge c0 + 10: phase outputs and volt-second accumulators
  logic [2:0][15:0] current_port;
  logic [2:0][15:0] voltage_port;

  for (genvar phase = 0; phase < 3; phase++) begin : g_port
    assign current_port[phase] = saturate16(32'($signed(stage7_current[phase][23:6])));
    assign voltage_port[phase] = saturate16(32'($signed(voltage[phase][23:5])));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid   <= 1'b0;
      phase_current <= '0;
      phase_voltage <= '0;
    end else begin
      phase_valid <= live_phase[PHASE_LATENCY-1];
      if (live_phase[PHASE_LATENCY-1]) begin
        phase_current <= current_port;
        phase_voltage <= voltage_port;
      end
    end
  end

  assign switch_step_pulse = phase_valid;

  // Take at the take edge, and let a step at that edge start the new sums
  // The take keeps the two bits below the volt-second LSB for the next sum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      vs_count    <= 3'd0;
    end else begin
      for (int phase = 0; phase < 3; phase++) begin
        accumulator[phase] <= (take ? {25'd0, accumulator[phase][1:0]} : accumulator[phase])
                            + (live_phase[PHASE_LATENCY-1] ? 27'($signed(voltage[phase])) : 27'd0);
      end
      vs_count <= (take ? 3'd0 : vs_count) + 3'(live_phase[PHASE_LATENCY-1]);
    end
  end

  assign vs_a = saturate24(40'($signed(accumulator[0][26:2])));
  assign vs_b = saturate24(40'($signed(accumulator[1][26:2])));
  assign vs_c = saturate24(40'($signed(accumulator[2][26:2])));

endmodule
