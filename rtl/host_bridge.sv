// Host register bridge

module host_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_clk,
  input  logic        host_rst_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // control and constants
  output logic        ctrl_run,
  output logic [4:0]  ctrl_set_select,
  output logic [16:0] const_r_s,
  output logic [16:0] const_k_w,
  output logic [16:0] const_k_tq,
  output logic [23:0] const_psi_d0,
  output logic [23:0] const_psi_q0,
  output logic [3:0]  const_grid_shift,

  // status and flags
  input  logic        halted,
  input  logic        held,
  input  logic [3:0]  settle_count,
  input  logic        flag_underrun,
  input  logic        flag_overrun,
  input  logic [2:0]  flag_shoot,
  input  logic        flag_reseed,
  input  logic        switch_step_pulse,
  input  logic        machine_step_pulse,
  input  logic [23:0] psi_d_now,
  input  logic [23:0] psi_q_now,

  // memory host ports
  output logic [5:0]  host_select,
  output logic        host_read,
  output logic        host_write,
  output logic [8:0]  host_address,
  output logic [31:0] host_wdata,
  input  logic [31:0] read_data_current_even,
  input  logic [31:0] read_data_current_odd,
  input  logic [31:0] read_data_inductance_even,
  input  logic [31:0] read_data_inductance_odd,
  input  logic [31:0] read_data_sine,
  input  logic [31:0] read_data_sets
);

  // Register addresses
  localparam logic [11:0] ADDRESS_CONTROL       = 12'hA00;
  localparam logic [11:0] ADDRESS_STATUS        = 12'hA01;
  localparam logic [11:0] ADDRESS_FLAGS         = 12'hA02;
  localparam logic [11:0] ADDRESS_SET_SELECT    = 12'hA03;
  localparam logic [11:0] ADDRESS_R_S           = 12'hA04;
  localparam logic [11:0] ADDRESS_K_W           = 12'hA05;
  localparam logic [11:0] ADDRESS_K_TQ          = 12'hA06;
  localparam logic [11:0] ADDRESS_PSI_D0        = 12'hA07;
  localparam logic [11:0] ADDRESS_PSI_Q0        = 12'hA08;
  localparam logic [11:0] ADDRESS_GRID_SHIFT    = 12'hA09;
  localparam logic [11:0] ADDRESS_SWITCH_COUNT  = 12'hA10;
  localparam logic [11:0] ADDRESS_MACHINE_COUNT = 12'hA11;
  localparam logic [11:0] ADDRESS_PSI_D         = 12'hA12;
  localparam logic [11:0] ADDRESS_PSI_Q         = 12'hA13;
  localparam logic [11:0] ADDRESS_SETTLE        = 12'hA14;

  logic        request;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        request_sync;
  logic        host_reset_sync_n;
  logic [1:0]  ready_stage;
  logic        core_ready;
  logic        ack_level;
  logic [31:0] core_rdata;

  logic        pending;
  logic [2:0]  read_stage;
  logic        capture;
  logic        command_write;
  logic [11:0] command_addr;
  logic [31:0] command_data;

  logic        is_memory;
  logic        is_constant;
  logic        refused;
  logic        memory_access;
  logic [2:0]  macro_index;
  logic        register_write;
  logic        finish;
  logic [31:0] register_value;
  logic [31:0] memory_value;

  logic [6:0]  flags;
  logic [6:0]  flag_set;
  logic [6:0]  flag_clear;
  logic [31:0] switch_count;
  logic [31:0] machine_count;

  // Host clock front end
  host_front_end u_host_front_end (
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_ready (core_ready),
    .core_ack   (ack_level),
    .core_rdata (core_rdata),
    .request    (request),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata)
  );

  // Synchronize the request level
  // No core reset here, so that the core never takes a reset synchronizer for a withdrawn request.
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // Synchronize the host reset
  sync_2ff u_host_reset_crossing (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (host_rst_n),
    .q     (host_reset_sync_n)
  );

  // Signal readiness after the core leaves reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_stage <= 2'b00;
    end else begin
      ready_stage <= {ready_stage[0], 1'b1};
    end
  end

  assign core_ready = ready_stage[1];

  // Take a request into the core
  // A host reset withdraws the request, and the level check guards against the request synchronizer resolving
  // one edge later than the reset synchronizer.
  assign capture = request_sync && host_reset_sync_n && !ack_level && core_ready && !pending && (read_stage == 3'b000);

  // Copy the held fields
  // These copies have no reset, so that a core reset never moves the SRAM address and data pins of an access.
  always_ff @(posedge clk) begin
    if (capture) begin
      command_write <= held_write;
      command_addr  <= held_addr;
      command_data  <= held_wdata;
    end
  end

  // Decode the command
  assign is_memory   = command_addr < 12'hA00;
  assign is_constant = (command_addr >= ADDRESS_SET_SELECT) && (command_addr <= ADDRESS_GRID_SHIFT);
  assign refused     = !halted && (is_memory || (is_constant && command_write));
  assign memory_access = pending && is_memory && halted;
  assign macro_index = (command_addr[11:9] == 3'd4) ? {2'b10, command_addr[8]} : command_addr[11:9];
  assign register_write = pending && command_write && !is_memory && !refused;

  // Drive the memory host ports
  always_comb begin
    host_select = 6'b000000;
    if (memory_access) begin
      host_select[macro_index] = 1'b1;
    end
  end

  assign host_read    = memory_access && !command_write;
  assign host_write   = memory_access && command_write;
  assign host_address = command_addr[8:0];
  assign host_wdata   = command_data;

  // Sequence the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      read_stage <= 3'b000;
    end else begin
      pending    <= capture;
      read_stage <= {read_stage[1:0], host_read};
    end
  end

  // A write and a register access finish where they are issued, a memory read when its data is captured.
  assign finish = (pending && !host_read) || read_stage[2];

  // Hold the acknowledge level
  // The core reset leaves it alone, so that a core reset can never replay an acknowledged write. The host reset,
  // synchronized here, clears it on a clock edge.
  always_ff @(posedge clk) begin
    if (!host_reset_sync_n) begin
      ack_level <= 1'b0;
    end else if (finish) begin
      ack_level <= 1'b1;
    end else if (!request_sync) begin
      ack_level <= 1'b0;
    end
  end

  // Select memory read data
  always_comb begin
    case (macro_index)
      3'd0:    memory_value = read_data_current_even;
      3'd1:    memory_value = read_data_current_odd;
      3'd2:    memory_value = read_data_inductance_even;
      3'd3:    memory_value = read_data_inductance_odd;
      3'd4:    memory_value = read_data_sine;
      default: memory_value = read_data_sets;
    endcase
  end

  // Select register read data
  always_comb begin
    register_value = 32'd0;
    case (command_addr)
      ADDRESS_CONTROL:       register_value = {31'd0, ctrl_run};
      ADDRESS_STATUS:        register_value = {28'd0, settle_count != 4'd0, held, halted, !halted};
      ADDRESS_FLAGS:         register_value = {25'd0, flags};
      ADDRESS_SET_SELECT:    register_value = {27'd0, ctrl_set_select};
      ADDRESS_R_S:           register_value = {15'd0, const_r_s};
      ADDRESS_K_W:           register_value = {15'd0, const_k_w};
      ADDRESS_K_TQ:          register_value = {15'd0, const_k_tq};
      ADDRESS_PSI_D0:        register_value = {{8{const_psi_d0[23]}}, const_psi_d0};
      ADDRESS_PSI_Q0:        register_value = {{8{const_psi_q0[23]}}, const_psi_q0};
      ADDRESS_GRID_SHIFT:    register_value = {28'd0, const_grid_shift};
      ADDRESS_SWITCH_COUNT:  register_value = switch_count;
      ADDRESS_MACHINE_COUNT: register_value = machine_count;
      ADDRESS_PSI_D:         register_value = {{8{psi_d_now[23]}}, psi_d_now};
      ADDRESS_PSI_Q:         register_value = {{8{psi_q_now[23]}}, psi_q_now};
      ADDRESS_SETTLE:        register_value = {28'd0, settle_count};
      default:               register_value = 32'd0;
    endcase
  end

  // Return read data with the acknowledge
  // No reset, so that a core reset cannot change data that the host has not yet taken.
  always_ff @(posedge clk) begin
    if (read_stage[2]) begin
      core_rdata <= memory_value;
    end else if (pending && !host_read) begin
      core_rdata <= (command_write || refused) ? 32'd0 : register_value;
    end
  end

  // Write control and constants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run         <= 1'b0;
      ctrl_set_select  <= 5'd0;
      const_r_s        <= 17'd0;
      const_k_w        <= 17'd0;
      const_k_tq       <= 17'd0;
      const_psi_d0     <= 24'd0;
      const_psi_q0     <= 24'd0;
      const_grid_shift <= 4'd0;
    end else if (register_write) begin
      case (command_addr)
        ADDRESS_CONTROL:    ctrl_run         <= command_data[0];
        ADDRESS_SET_SELECT: ctrl_set_select  <= command_data[4:0];
        ADDRESS_R_S:        const_r_s        <= command_data[16:0];
        ADDRESS_K_W:        const_k_w        <= command_data[16:0];
        ADDRESS_K_TQ:       const_k_tq       <= command_data[16:0];
        ADDRESS_PSI_D0:     const_psi_d0     <= command_data[23:0];
        ADDRESS_PSI_Q0:     const_psi_q0     <= command_data[23:0];
        ADDRESS_GRID_SHIFT: const_grid_shift <= command_data[3:0];
        default:            ;
      endcase
    end
  end

  // Collect flags, set wins over clear
  assign flag_set = {flag_reseed, flag_shoot, flag_overrun, flag_underrun, pending && refused};
  assign flag_clear = (register_write && (command_addr == ADDRESS_FLAGS)) ? command_data[6:0] : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 7'd0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
    end
  end

  // Count steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_count <= 32'd0;
    end else if (switch_step_pulse) begin
      switch_count <= switch_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      machine_count <= 32'd0;
    end else if (machine_step_pulse) begin
      machine_count <= machine_count + 32'd1;
    end
  end

endmodule
