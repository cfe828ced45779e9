// AVESTA axis engine

module avesta_engine (
  // gate events
  input  logic        gate_valid,
  input  logic [5:0]  gate_level,
  input  logic [5:0]  gate_edge,
  input  logic [41:0] gate_stamp,

  // plant state
  input  logic [15:0] plant_angle,
  input  logic [23:0] plant_speed,
  input  logic [15:0] plant_vdc,

  // phase outputs
  output logic        phase_valid,
  output logic [47:0] phase_current,
  output logic [47:0] phase_voltage,

  // torque
  output logic        torque_valid,
  output logic [15:0] torque_value,

  // register port
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // clock, reset and test
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic        rst_n;
  logic        host_reset_n;

  // Input port registers
  logic        in_gate_valid;
  logic [5:0]  in_gate_level;
  logic [5:0]  in_gate_edge;
  logic [41:0] in_gate_stamp;
  logic [15:0] in_plant_angle;
  logic [23:0] in_plant_speed;
  logic [15:0] in_plant_vdc;

  // Step timing
  logic [2:0]  sw_slot;
  logic        sw_start;
  logic        sw_start_live;
  logic [5:0]  ms_slot;
  logic        ms_run_start;
  logic        take;
  logic        machine_step_pulse;
  logic        halt_edge;
  logic        running;
  logic        halted;
  logic        held;
  logic        mem_clock_en;
  logic        unit_clock_en;

  // Unit clocks
  logic        clk_gate_avg;
  logic        clk_switch;
  logic        clk_mac;
  logic        clk_lookup;

  // Control and constants
  logic        ctrl_run;
  logic [4:0]  ctrl_set_select;
  logic [16:0] const_r_s;
  logic [16:0] const_k_w;
  logic [16:0] const_k_tq;
  logic [23:0] const_psi_d0;
  logic [23:0] const_psi_q0;
  logic [3:0]  const_grid_shift;

  // Flags and status
  logic        flag_underrun;
  logic        flag_overrun;
  logic [2:0]  flag_shoot;
  logic        flag_reseed;
  logic [3:0]  settle_count;
  logic        switch_step_pulse;
  logic [23:0] psi_d_now;
  logic [23:0] psi_q_now;

  // Gate fractions
  logic [2:0][7:0] duty_upper;
  logic [2:0][7:0] duty_lower;
  logic [2:0][7:0] duty_dead;

  // Companion set
  logic        cset_commit;
  logic [17:0] cset_y_a;
  logic [17:0] cset_y_b;
  logic [17:0] cset_y_c;
  logic [17:0] cset_nu_a;
  logic [17:0] cset_nu_b;
  logic [17:0] cset_nu_c;
  logic [17:0] cset_rs;
  logic [23:0] cset_e_a;
  logic [23:0] cset_e_b;
  logic [23:0] cset_e_c;
  logic [23:0] cset_en;
  logic [39:0] cset_x_a;
  logic [39:0] cset_x_b;
  logic [39:0] cset_x_c;

  // Take and leg resistances
  logic [23:0] vs_a;
  logic [23:0] vs_b;
  logic [23:0] vs_c;
  logic [2:0]  vs_count;
  logic [15:0] r_leg_a;
  logic [15:0] r_leg_b;
  logic [15:0] r_leg_c;

  // Map rows
  logic        lookup_start;
  logic [23:0] row_i_d_0;
  logic [23:0] row_i_d_1;
  logic [23:0] row_i_q_0;
  logic [23:0] row_i_q_1;
  logic [23:0] row_g_d_0;
  logic [23:0] row_g_d_1;
  logic [23:0] row_g_q_0;
  logic [23:0] row_g_q_1;
  logic [8:0]  row_weight_low;
  logic [8:0]  row_weight_high;

  // Sine coefficients
  logic [17:0] cos_a;
  logic [17:0] cos_b;
  logic [17:0] cos_c;
  logic [17:0] sin_a;
  logic [17:0] sin_b;
  logic [17:0] sin_c;
  logic [17:0] cos_previous_a;
  logic [17:0] cos_previous_b;
  logic [17:0] cos_previous_c;
  logic [17:0] sin_previous_a;
  logic [17:0] sin_previous_b;
  logic [17:0] sin_previous_c;
  logic [17:0] cos_double_a;
  logic [17:0] cos_double_b;
  logic [17:0] cos_double_c;

  // Memory engine ports
  logic        current_even_read;
  logic [8:0]  current_even_address;
  logic [31:0] current_even_read_data;
  logic        current_odd_read;
  logic [8:0]  current_odd_address;
  logic [31:0] current_odd_read_data;
  logic        inductance_even_read;
  logic [8:0]  inductance_even_address;
  logic [31:0] inductance_even_read_data;
  logic        inductance_odd_read;
  logic [8:0]  inductance_odd_address;
  logic [31:0] inductance_odd_read_data;
  logic        sine_read;
  logic [7:0]  sine_address;
  logic [31:0] sine_read_data;
  logic        sets_read;
  logic [7:0]  sets_address;
  logic [31:0] sets_read_data;

  // Memory host ports
  logic [5:0]  host_select;
  logic        host_read;
  logic        host_write;
  logic [8:0]  host_address;
  logic [31:0] host_wdata;

  // Reset synchronizers
  // The core reset is sampled on core_clk rather than asserted at once, so that every core register, SRAM pin
  // input and memory clock-gate enable takes it at a clock edge and none moves between edges.
  reset_sync #(
    .SAMPLE_ASSERTION (1'b1)
  ) u_core_reset_sync (
    .clk         (core_clk),
    .scan_mode   (scan_mode),
    .reset_in_n  (core_rst_n),
    .reset_out_n (rst_n)
  );

  reset_sync u_host_reset_sync (
    .clk         (host_clk),
    .scan_mode   (scan_mode),
    .reset_in_n  (host_rst_n),
    .reset_out_n (host_reset_n)
  );

  // Register the gate and plant ports
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_gate_valid  <= 1'b0;
      in_gate_level  <= 6'd0;
      in_gate_edge   <= 6'd0;
      in_gate_stamp  <= 42'd0;
      in_plant_angle <= 16'd0;
      in_plant_speed <= 24'd0;
      in_plant_vdc   <= 16'd0;
    end else begin
      in_gate_valid  <= gate_valid;
      in_gate_level  <= gate_level;
      in_gate_edge   <= gate_edge;
      in_gate_stamp  <= gate_stamp;
      in_plant_angle <= plant_angle;
      in_plant_speed <= plant_speed;
      in_plant_vdc   <= plant_vdc;
    end
  end

  // Step control
  step_ctrl u_step_ctrl (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .ctrl_run           (ctrl_run),
    .cset_commit        (cset_commit),
    .sw_slot            (sw_slot),
    .sw_start           (sw_start),
    .sw_start_live      (sw_start_live),
    .ms_slot            (ms_slot),
    .ms_run_start       (ms_run_start),
    .take               (take),
    .machine_step_pulse (machine_step_pulse),
    .halt_edge          (halt_edge),
    .running            (running),
    .halted             (halted),
    .held               (held),
    .mem_clock_en       (mem_clock_en),
    .unit_clock_en      (unit_clock_en)
  );

  // Unit clock gates
  clock_gate u_gate_clk_gate_avg (
    .clk         (core_clk),
    .enable      (unit_clock_en),
    .test_enable (scan_en),
    .gated_clk   (clk_gate_avg)
  );

  clock_gate u_gate_clk_switch (
    .clk         (core_clk),
    .enable      (unit_clock_en),
    .test_enable (scan_en),
    .gated_clk   (clk_switch)
  );

  clock_gate u_gate_clk_mac (
    .clk         (core_clk),
    .enable      (unit_clock_en),
    .test_enable (scan_en),
    .gated_clk   (clk_mac)
  );

  clock_gate u_gate_clk_lookup (
    .clk         (core_clk),
    .enable      (unit_clock_en),
    .test_enable (scan_en),
    .gated_clk   (clk_lookup)
  );

  // Gate averaging
  gate_avg u_gate_avg (
    .clk           (clk_gate_avg),
    .rst_n         (rst_n),
    .in_gate_valid (in_gate_valid),
    .in_gate_level (in_gate_level),
    .in_gate_edge  (in_gate_edge),
    .in_gate_stamp (in_gate_stamp),
    .sw_slot       (sw_slot),
    .sw_start_live (sw_start_live),
    .halt_edge     (halt_edge),
    .duty_upper    (duty_upper),
    .duty_lower    (duty_lower),
    .duty_dead     (duty_dead),
    .flag_underrun (flag_underrun),
    .flag_overrun  (flag_overrun),
    .flag_shoot    (flag_shoot)
  );

  // Switch solver
  switch_solver u_switch_solver (
    .clk                (clk_switch),
    .rst_n              (rst_n),
    .sw_slot            (sw_slot),
    .sw_start           (sw_start),
    .sw_start_live      (sw_start_live),
    .running            (running),
    .take               (take),
    .duty_upper         (duty_upper),
    .duty_lower         (duty_lower),
    .duty_dead          (duty_dead),
    .in_plant_vdc       (in_plant_vdc),
    .cset_commit        (cset_commit),
    .cset_y_a           (cset_y_a),
    .cset_y_b           (cset_y_b),
    .cset_y_c           (cset_y_c),
    .cset_nu_a          (cset_nu_a),
    .cset_nu_b          (cset_nu_b),
    .cset_nu_c          (cset_nu_c),
    .cset_rs            (cset_rs),
    .cset_e_a           (cset_e_a),
    .cset_e_b           (cset_e_b),
    .cset_e_c           (cset_e_c),
    .cset_en            (cset_en),
    .cset_x_a           (cset_x_a),
    .cset_x_b           (cset_x_b),
    .cset_x_c           (cset_x_c),
    .cset_valid         (),
    .ctrl_set_select    (ctrl_set_select),
    .set_engine_read    (sets_read),
    .set_engine_address (sets_address),
    .set_read_data      (sets_read_data),
    .vs_a               (vs_a),
    .vs_b               (vs_b),
    .vs_c               (vs_c),
    .vs_count           (vs_count),
    .r_leg_a            (r_leg_a),
    .r_leg_b            (r_leg_b),
    .r_leg_c            (r_leg_c),
    .phase_valid        (phase_valid),
    .phase_current      (phase_current),
    .phase_voltage      (phase_voltage),
    .switch_step_pulse  (switch_step_pulse)
  );

  // MAC engine
  mac_engine u_mac_engine (
    .clk             (clk_mac),
    .rst_n           (rst_n),
    .ms_slot         (ms_slot),
    .take            (take),
    .ms_run_start    (ms_run_start),
    .running         (running),
    .vs_a            (vs_a),
    .vs_b            (vs_b),
    .vs_c            (vs_c),
    .vs_count        (vs_count),
    .r_leg_a         (r_leg_a),
    .r_leg_b         (r_leg_b),
    .r_leg_c         (r_leg_c),
    .in_plant_speed  (in_plant_speed),
    .const_r_s       (const_r_s),
    .const_k_w       (const_k_w),
    .const_k_tq      (const_k_tq),
    .lookup_start    (lookup_start),
    .row_i_d_0       (row_i_d_0),
    .row_i_d_1       (row_i_d_1),
    .row_i_q_0       (row_i_q_0),
    .row_i_q_1       (row_i_q_1),
    .row_g_d_0       (row_g_d_0),
    .row_g_d_1       (row_g_d_1),
    .row_g_q_0       (row_g_q_0),
    .row_g_q_1       (row_g_q_1),
    .row_weight_low  (row_weight_low),
    .row_weight_high (row_weight_high),
    .cos_a           (cos_a),
    .cos_b           (cos_b),
    .cos_c           (cos_c),
    .sin_a           (sin_a),
    .sin_b           (sin_b),
    .sin_c           (sin_c),
    .cos_previous_a  (cos_previous_a),
    .cos_previous_b  (cos_previous_b),
    .cos_previous_c  (cos_previous_c),
    .sin_previous_a  (sin_previous_a),
    .sin_previous_b  (sin_previous_b),
    .sin_previous_c  (sin_previous_c),
    .cos_double_a    (cos_double_a),
    .cos_double_b    (cos_double_b),
    .cos_double_c    (cos_double_c),
    .cset_y_a        (cset_y_a),
    .cset_y_b        (cset_y_b),
    .cset_y_c        (cset_y_c),
    .cset_nu_a       (cset_nu_a),
    .cset_nu_b       (cset_nu_b),
    .cset_nu_c       (cset_nu_c),
    .cset_rs         (cset_rs),
    .cset_e_a        (cset_e_a),
    .cset_e_b        (cset_e_b),
    .cset_e_c        (cset_e_c),
    .cset_en         (cset_en),
    .cset_x_a        (cset_x_a),
    .cset_x_b        (cset_x_b),
    .cset_x_c        (cset_x_c),
    .cset_commit     (cset_commit),
    .torque_valid    (torque_valid),
    .torque_value    (torque_value),
    .psi_d_now       (psi_d_now),
    .psi_q_now       (psi_q_now),
    .flag_reseed     (flag_reseed),
    .settle_count    (settle_count)
  );

  // Map lookup
  map_lookup u_map_lookup (
    .clk                     (clk_lookup),
    .rst_n                   (rst_n),
    .lookup_start            (lookup_start),
    .psi_d_now               (psi_d_now),
    .psi_q_now               (psi_q_now),
    .const_psi_d0            (const_psi_d0),
    .const_psi_q0            (const_psi_q0),
    .const_grid_shift        (const_grid_shift),
    .current_even_read       (current_even_read),
    .current_even_address    (current_even_address),
    .current_even_data       (current_even_read_data),
    .current_odd_read        (current_odd_read),
    .current_odd_address     (current_odd_address),
    .current_odd_data        (current_odd_read_data),
    .inductance_even_read    (inductance_even_read),
    .inductance_even_address (inductance_even_address),
    .inductance_even_data    (inductance_even_read_data),
    .inductance_odd_read     (inductance_odd_read),
    .inductance_odd_address  (inductance_odd_address),
    .inductance_odd_data     (inductance_odd_read_data),
    .row_i_d_0               (row_i_d_0),
    .row_i_d_1               (row_i_d_1),
    .row_i_q_0               (row_i_q_0),
    .row_i_q_1               (row_i_q_1),
    .row_g_d_0               (row_g_d_0),
    .row_g_d_1               (row_g_d_1),
    .row_g_q_0               (row_g_q_0),
    .row_g_q_1               (row_g_q_1),
    .row_weight_low          (row_weight_low),
    .row_weight_high         (row_weight_high)
  );

  // Sine lookup
  sine_lookup u_sine_lookup (
    .clk            (clk_lookup),
    .rst_n          (rst_n),
    .ms_slot        (ms_slot),
    .take           (take),
    .ms_run_start   (ms_run_start),
    .running        (running),
    .in_plant_angle (in_plant_angle),
    .sine_read      (sine_read),
    .sine_address   (sine_address),
    .sine_data      (sine_read_data),
    .cos_a          (cos_a),
    .cos_b          (cos_b),
    .cos_c          (cos_c),
    .sin_a          (sin_a),
    .sin_b          (sin_b),
    .sin_c          (sin_c),
    .cos_previous_a (cos_previous_a),
    .cos_previous_b (cos_previous_b),
    .cos_previous_c (cos_previous_c),
    .sin_previous_a (sin_previous_a),
    .sin_previous_b (sin_previous_b),
    .sin_previous_c (sin_previous_c),
    .cos_double_a   (cos_double_a),
    .cos_double_b   (cos_double_b),
    .cos_double_c   (cos_double_c)
  );

  // Host bridge
  host_bridge u_host_bridge (
    .clk                       (core_clk),
    .rst_n                     (rst_n),
    .host_clk                  (host_clk),
    .host_rst_n                (host_reset_n),
    .reg_req                   (reg_req),
    .reg_write                 (reg_write),
    .reg_addr                  (reg_addr),
    .reg_wdata                 (reg_wdata),
    .reg_ack                   (reg_ack),
    .reg_rdata                 (reg_rdata),
    .ctrl_run                  (ctrl_run),
    .ctrl_set_select           (ctrl_set_select),
    .const_r_s                 (const_r_s),
    .const_k_w                 (const_k_w),
    .const_k_tq                (const_k_tq),
    .const_psi_d0              (const_psi_d0),
    .const_psi_q0              (const_psi_q0),
    .const_grid_shift          (const_grid_shift),
    .halted                    (halted),
    .held                      (held),
    .settle_count              (settle_count),
    .flag_underrun             (flag_underrun),
    .flag_overrun              (flag_overrun),
    .flag_shoot                (flag_shoot),
    .flag_reseed               (flag_reseed),
    .switch_step_pulse         (switch_step_pulse),
    .machine_step_pulse        (machine_step_pulse),
    .psi_d_now                 (psi_d_now),
    .psi_q_now                 (psi_q_now),
    .host_select               (host_select),
    .host_read                 (host_read),
    .host_write                (host_write),
    .host_address              (host_address),
    .host_wdata                (host_wdata),
    .read_data_current_even    (current_even_read_data),
    .read_data_current_odd     (current_odd_read_data),
    .read_data_inductance_even (inductance_even_read_data),
    .read_data_inductance_odd  (inductance_odd_read_data),
    .read_data_sine            (sine_read_data),
    .read_data_sets            (sets_read_data)
  );

  // Flux maps
  sram_512x32 u_map_current_even (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .clock_enable   (mem_clock_en || host_select[0]),
    .engine_read    (current_even_read),
    .engine_address (current_even_address),
    .host_select    (host_select[0]),
    .host_read      (host_read),
    .host_write     (host_write),
    .host_address   (host_address),
    .host_wdata     (host_wdata),
    .read_data      (current_even_read_data)
  );

  sram_512x32 u_map_current_odd (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .clock_enable   (mem_clock_en || host_select[1]),
    .engine_read    (current_odd_read),
    .engine_address (current_odd_address),
    .host_select    (host_select[1]),
    .host_read      (host_read),
    .host_write     (host_write),
    .host_address   (host_address),
    .host_wdata     (host_wdata),
    .read_data      (current_odd_read_data)
  );

  sram_512x32 u_map_inductance_even (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .clock_enable   (mem_clock_en || host_select[2]),
    .engine_read    (inductance_even_read),
    .engine_address (inductance_even_address),
    .host_select    (host_select[2]),
    .host_read      (host_read),
    .host_write     (host_write),
    .host_address   (host_address),
    .host_wdata     (host_wdata),
    .read_data      (inductance_even_read_data)
  );

  sram_512x32 u_map_inductance_odd (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .clock_enable   (mem_clock_en || host_select[3]),
    .engine_read    (inductance_odd_read),
    .engine_address (inductance_odd_address),
    .host_select    (host_select[3]),
    .host_read      (host_read),
    .host_write     (host_write),
    .host_address   (host_address),
    .host_wdata     (host_wdata),
    .read_data      (inductance_odd_read_data)
  );

  // Sine table and conductance sets
  sram_256x32 u_sine_table (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .clock_enable   (mem_clock_en || host_select[4]),
    .engine_read    (sine_read),
    .engine_address (sine_address),
    .host_select    (host_select[4]),
    .host_read      (host_read),
    .host_write     (host_write),
    .host_address   (host_address[7:0]),
    .host_wdata     (host_wdata),
    .read_data      (sine_read_data)
  );

  sram_256x32 u_switch_sets (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .clock_enable   (mem_clock_en || host_select[5]),
    .engine_read    (sets_read),
    .engine_address (sets_address),
    .host_select    (host_select[5]),
    .host_read      (host_read),
    .host_write     (host_write),
    .host_address   (host_address[7:0]),
    .host_wdata     (host_wdata),
    .read_data      (sets_read_data)
  );

  // Tie scan outputs low until the chains are stitched
  assign scan_out = 8'd0;

endmodule
