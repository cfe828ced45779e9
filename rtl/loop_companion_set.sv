// Companion set double buffer

module loop_companion_set (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sw_start,

  // set of the machine step
  input  logic             cset_commit,
  input  logic [2:0][17:0] cset_y,
  input  logic [2:0][17:0] cset_w,
  input  logic [2:0][17:0] cset_nu,
  input  logic [2:0][17:0] cset_eta,
  input  logic [2:0][23:0] cset_e,
  input  logic [23:0]      cset_en,
  input  logic [2:0][23:0] cset_x,

  // active set, weights Booth coded
  output logic [2:0][9:0]  y_one,
  output logic [2:0][9:0]  y_two,
  output logic [2:0][9:0]  y_neg,
  output logic [2:0][9:0]  w_one,
  output logic [2:0][9:0]  w_two,
  output logic [2:0][9:0]  w_neg,
  output logic [2:0][9:0]  nu_one,
  output logic [2:0][9:0]  nu_two,
  output logic [2:0][9:0]  nu_neg,
  output logic [2:0][23:0] back_emf,
  output logic [24:0]      neutral_emf_negated,
  output logic [2:0][23:0] injection,
  output logic             cset_valid,

  // history weight codes that are active after this edge
  output logic [2:0][9:0]  eta_next_one,
  output logic [2:0][9:0]  eta_next_two,
  output logic [2:0][9:0]  eta_next_neg
);

  logic [2:0][9:0]  eta_one;
  logic [2:0][9:0]  eta_two;
  logic [2:0][9:0]  eta_neg;

  logic             pending_valid;
  logic [2:0][17:0] pending_y;
  logic [2:0][17:0] pending_w;
  logic [2:0][17:0] pending_nu;
  logic [2:0][17:0] pending_eta;
  logic [2:0][23:0] pending_e;
  logic [23:0]      pending_en;
  logic [2:0][23:0] pending_x;

  logic             load_active;
  logic [2:0][17:0] source_y;
  logic [2:0][17:0] source_w;
  logic [2:0][17:0] source_nu;
  logic [2:0][17:0] source_eta;
  logic [2:0][23:0] source_e;
  logic [23:0]      source_en;
  logic [2:0][23:0] source_x;

  logic [2:0][9:0]  code_y_one;
  logic [2:0][9:0]  code_y_two;
  logic [2:0][9:0]  code_y_neg;
  logic [2:0][9:0]  code_w_one;
  logic [2:0][9:0]  code_w_two;
  logic [2:0][9:0]  code_w_neg;
  logic [2:0][9:0]  code_nu_one;
  logic [2:0][9:0]  code_nu_two;
  logic [2:0][9:0]  code_nu_neg;
  logic [2:0][9:0]  code_eta_one;
  logic [2:0][9:0]  code_eta_two;
  logic [2:0][9:0]  code_eta_neg;

  // Hold a commit until the next slot start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_y     <= '0;
      pending_w     <= '0;
      pending_nu    <= '0;
      pending_eta   <= '0;
      pending_e     <= '0;
      pending_en    <= '0;
      pending_x     <= '0;
    end else if (sw_start) begin
      pending_valid <= 1'b0;
    end else if (cset_commit) begin
      pending_valid <= 1'b1;
      pending_y     <= cset_y;
      pending_w     <= cset_w;
      pending_nu    <= cset_nu;
      pending_eta   <= cset_eta;
      pending_e     <= cset_e;
      pending_en    <= cset_en;
      pending_x     <= cset_x;
    end
  end

  // Pick the set to activate
  // A commit at the slot start edge itself goes straight from the buses.
  assign load_active = sw_start && (cset_commit || pending_valid);
  assign source_y = cset_commit ? cset_y : pending_y;
  assign source_w = cset_commit ? cset_w : pending_w;
  assign source_nu = cset_commit ? cset_nu : pending_nu;
  assign source_eta = cset_commit ? cset_eta : pending_eta;
  assign source_e = cset_commit ? cset_e : pending_e;
  assign source_en = cset_commit ? cset_en : pending_en;
  assign source_x = cset_commit ? cset_x : pending_x;

  // Booth code the weights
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
    ) u_code_w (
      .value(source_w[phase]),
      .one  (code_w_one[phase]),
      .two  (code_w_two[phase]),
      .neg  (code_w_neg[phase])
    );

    loop_booth_code #(
      .WIDTH(18)
    ) u_code_nu (
      .value(source_nu[phase]),
      .one  (code_nu_one[phase]),
      .two  (code_nu_two[phase]),
      .neg  (code_nu_neg[phase])
    );

    loop_booth_code #(
      .WIDTH(18)
    ) u_code_eta (
      .value(source_eta[phase]),
      .one  (code_eta_one[phase]),
      .two  (code_eta_two[phase]),
      .neg  (code_eta_neg[phase])
    );
  end

  // Look ahead for the history sum, which starts at the same edge
  assign eta_next_one = load_active ? code_eta_one : eta_one;
  assign eta_next_two = load_active ? code_eta_two : eta_two;
  assign eta_next_neg = load_active ? code_eta_neg : eta_neg;

  // Load the active set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_one               <= '0;
      y_two               <= '0;
      y_neg               <= '0;
      w_one               <= '0;
      w_two               <= '0;
      w_neg               <= '0;
      nu_one              <= '0;
      nu_two              <= '0;
      nu_neg              <= '0;
      eta_one             <= '0;
      eta_two             <= '0;
      eta_neg             <= '0;
      back_emf            <= '0;
      neutral_emf_negated <= '0;
      cset_valid          <= 1'b0;
    end else if (load_active) begin
      y_one               <= code_y_one;
      y_two               <= code_y_two;
      y_neg               <= code_y_neg;
      w_one               <= code_w_one;
      w_two               <= code_w_two;
      w_neg               <= code_w_neg;
      nu_one              <= code_nu_one;
      nu_two              <= code_nu_two;
      nu_neg              <= code_nu_neg;
      eta_one             <= code_eta_one;
      eta_two             <= code_eta_two;
      eta_neg             <= code_eta_neg;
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
