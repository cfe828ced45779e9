// Companion set double buffer

module loop_companion_set (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sw_start,

  // set of the machine step
  input  logic             cset_commit,
  input  logic [2:0][17:0] cset_y,
  input  logic [2:0][17:0] cset_nu,
  input  logic [17:0]      cset_rs,
  input  logic [2:0][23:0] cset_e,
  input  logic [23:0]      cset_en,
  input  logic [2:0][39:0] cset_x,

  // active set, multipliers Booth coded
  output logic [2:0][9:0]  y_one,
  output logic [2:0][9:0]  y_two,
  output logic [2:0][9:0]  y_neg,
  output logic [2:0][9:0]  nu_one,
  output logic [2:0][9:0]  nu_two,
  output logic [2:0][9:0]  nu_neg,
  output logic [9:0]       rs_one,
  output logic [9:0]       rs_two,
  output logic [9:0]       rs_neg,
  output logic [2:0][23:0] back_emf,
  output logic [24:0]      neutral_emf_negated,
  output logic [2:0][39:0] injection,
  output logic             cset_valid
);

  logic             pending_valid;
  logic [2:0][17:0] pending_y;
  logic [2:0][17:0] pending_nu;
  logic [17:0]      pending_rs;
  logic [2:0][23:0] pending_e;
  logic [23:0]      pending_en;
  logic [2:0][39:0] pending_x;

  logic             load_active;
  logic [2:0][17:0] source_y;
  logic [2:0][17:0] source_nu;
  logic [17:0]      source_rs;
  logic [2:0][23:0] source_e;
  logic [23:0]      source_en;
  logic [2:0][39:0] source_x;

  logic [2:0][9:0]  code_y_one;
  logic [2:0][9:0]  code_y_two;
  logic [2:0][9:0]  code_y_neg;
  logic [2:0][9:0]  code_nu_one;
  logic [2:0][9:0]  code_nu_two;
  logic [2:0][9:0]  code_nu_neg;
  logic [9:0]       code_rs_one;
  logic [9:0]       code_rs_two;
  logic [9:0]       code_rs_neg;

  // Hold a commit until the next slot start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_y     <= '0;
      pending_nu    <= '0;
      pending_rs    <= '0;
      pending_e     <= '0;
      pending_en    <= '0;
      pending_x     <= '0;
    end else if (sw_start) begin
      pending_valid <= 1'b0;
    end else if (cset_commit) begin
      pending_valid <= 1'b1;
      pending_y     <= cset_y;
      pending_nu    <= cset_nu;
      pending_rs    <= cset_rs;
      pending_e     <= cset_e;
      pending_en    <= cset_en;
      pending_x     <= cset_x;
    end
  end

  // Pick the set to activate
  // A commit at the slot start edge itself goes straight from the buses.
  assign load_active = sw_start && (cset_commit || pending_valid);
  assign source_y = cset_commit ? cset_y : pending_y;
  assign source_nu = cset_commit ? cset_nu : pending_nu;
  assign source_rs = cset_commit ? cset_rs : pending_rs;
  assign source_e = cset_commit ? cset_e : pending_e;
  assign source_en = cset_commit ? cset_en : pending_en;
  assign source_x = cset_commit ? cset_x : pending_x;

  // Booth code the multipliers
  for (genvar phase = 0; phase < 3; phase++) begin : g_phase
    loop_booth_code #(
      .WIDTH(18)
    ) u_code_y (
      .value(source_y[phase]),
      .one  (code_y_one[phase]),
      .two  (code_y_two[phase]),
      .neg  (code_y_neg[phase])
    );

    loop_booth_code #(
      .WIDTH(18)
    ) u_code_nu (
      .value(source_nu[phase]),
      .one  (code_nu_one[phase]),
      .two  (code_nu_two[phase]),
      .neg  (code_nu_neg[phase])
    );
  end

  loop_booth_code #(
    .WIDTH(18)
  ) u_code_rs (
    .value(source_rs),
    .one  (code_rs_one),
    .two  (code_rs_two),
    .neg  (code_rs_neg)
  );

  // Load the active set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_one               <= '0;
      y_two               <= '0;
      y_neg               <= '0;
      nu_one              <= '0;
      nu_two              <= '0;
      nu_neg              <= '0;
      rs_one              <= '0;
      rs_two              <= '0;
      rs_neg              <= '0;
      back_emf            <= '0;
      neutral_emf_negated <= '0;
      cset_valid          <= 1'b0;
    end else if (load_active) begin
      y_one               <= code_y_one;
      y_two               <= code_y_two;
      y_neg               <= code_y_neg;
      nu_one              <= code_nu_one;
      nu_two              <= code_nu_two;
      nu_neg              <= code_nu_neg;
      rs_one              <= code_rs_one;
      rs_two              <= code_rs_two;
      rs_neg              <= code_rs_neg;
      back_emf            <= source_e;
      neutral_emf_negated <= -25'($signed(source_en));
      cset_valid          <= 1'b1;
    end
  end

  // Keep the injection for the one step that activates its set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      injection <= '0;
    end else if (load_active) begin
      injection <= source_x;
    end else if (sw_start) begin
      injection <= '0;
    end
  end

endmodule
