// AVESTA engine testbench

`timescale 1ns / 1ps

module avesta_engine_tb;

  import avesta_pkg::*;

  // sizes and limits
  localparam int MACHINE_CYCLES = 72 / MAC_LANES;
  localparam int SWITCH_CYCLES = 8;
  localparam int MAX_SWITCH_STEPS = 8192;
  localparam int MAX_MACHINE_STEPS = 4096;
  localparam int MEMORY_WORDS = 2560;
  localparam int MAX_FAILURES = 6;
  localparam int HOST_TIMEOUT_CYCLES = 400;
  localparam int IDLE_CYCLES = 2000;
  localparam real HOST_PERIOD_NS = 40.0;
  localparam real DRIVE_DELAY_NS = 1.0;

  // register addresses
  localparam logic [11:0] ADDRESS_CONTROL = 12'hA00;
  localparam logic [11:0] ADDRESS_STATUS = 12'hA01;
  localparam logic [11:0] ADDRESS_FLAGS = 12'hA02;
  localparam logic [11:0] ADDRESS_SET_SELECT = 12'hA03;
  localparam logic [11:0] ADDRESS_R_S = 12'hA04;
  localparam logic [11:0] ADDRESS_K_W = 12'hA05;
  localparam logic [11:0] ADDRESS_K_TQ = 12'hA06;
  localparam logic [11:0] ADDRESS_PSI_D0 = 12'hA07;
  localparam logic [11:0] ADDRESS_PSI_Q0 = 12'hA08;
  localparam logic [11:0] ADDRESS_GRID_SHIFT = 12'hA09;
  localparam logic [11:0] ADDRESS_SWITCH_COUNT = 12'hA10;
  localparam logic [11:0] ADDRESS_MACHINE_COUNT = 12'hA11;
  localparam logic [11:0] ADDRESS_PSI_D = 12'hA12;
  localparam logic [11:0] ADDRESS_PSI_Q = 12'hA13;
  localparam logic [11:0] ADDRESS_SETTLE = 12'hA14;

  // flag bits
  localparam int FLAG_REFUSED = 0;
  localparam int FLAG_UNDERRUN = 1;
  localparam int FLAG_OVERRUN = 2;
  localparam int FLAG_SHOOT_A = 3;
  localparam int FLAG_RESEED = 6;
  localparam logic [31:0] GATE_FLAGS = 32'h0000_003E;

  // gate word handling per live step
  localparam int GATE_NORMAL = 0;
  localparam int GATE_OMIT = 1;
  localparam int GATE_EXTRA = 2;
  localparam int GATE_SHOOT_A = 10;

  // transfer kinds of the reset sweeps
  localparam int KIND_MEMORY_WRITE = 0;
  localparam int KIND_MEMORY_READ = 1;
  localparam int KIND_REGISTER_WRITE = 2;
  localparam int KIND_REGISTER_READ = 3;
  localparam int KIND_CONTROL_WRITE = 4;

  // resets of the sweeps
  localparam int RESET_CORE = 0;
  localparam int RESET_HOST = 1;
  localparam int RESET_BOTH = 2;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic host_clk;
  logic host_rst_n;
  logic gate_valid;
  logic [5:0] gate_level;
  logic [5:0] gate_edge;
  logic [41:0] gate_stamp;
  logic [15:0] plant_angle;
  logic [23:0] plant_speed;
  logic [15:0] plant_vdc;
  logic phase_valid;
  logic [47:0] phase_current;
  logic [47:0] phase_voltage;
  logic torque_valid;
  logic [15:0] torque_value;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  avesta_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .gate_valid(gate_valid),
    .gate_level(gate_level),
    .gate_edge(gate_edge),
    .gate_stamp(gate_stamp),
    .plant_angle(plant_angle),
    .plant_speed(plant_speed),
    .plant_vdc(plant_vdc),
    .phase_valid(phase_valid),
    .phase_current(phase_current),
    .phase_voltage(phase_voltage),
    .torque_valid(torque_valid),
    .torque_value(torque_value),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name;
  string case_name;
  int phase_limit;
  int seed;
  real core_period_ns;
  real watchdog_limit_ns;

  // core clock, period from +period_ns
  initial begin
    core_period_ns = 12.82;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // host clock, started off the core clock's phase
  initial begin
    host_clk = 1'b0;
    #(7.3);
    forever begin
      #(HOST_PERIOD_NS / 2.0);
      host_clk = ~host_clk;
    end
  end

  // core cycle count, the number of the latest rising edge
  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // pseudo-random numbers
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // failures
  int failures = 0;
  bit finishing = 1'b0;

  // The calling process can run on after $finish until it waits, so later calls do nothing.
  task automatic finish_bench();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    if (failures == 0) begin
      $display("bench: %s finished at %0.1f ns, core cycle %0d", test_name, $realtime, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("bench: %s stopped with %0d failures", test_name, failures);
    end
    $finish;
  endtask

  task automatic fail(input string reason);
    if (finishing) begin
      return;
    end
    failures = failures + 1;
    $display("BENCH FAIL: %s at %0.1f ns, core cycle %0d: %s", test_name, $realtime, core_cycle, reason);
    if (failures >= MAX_FAILURES) begin
      finish_bench();
    end
  endtask

  // watchdog
  initial begin
    watchdog_limit_ns = 1.0e6;
    forever begin
      #(10000.0);
      if ($realtime > watchdog_limit_ns) begin
        fail($sformatf("watchdog: the run did not finish within %0.0f ns", watchdog_limit_ns));
        finish_bench();
      end
    end
  end

  task automatic set_watchdog(input real microseconds);
    watchdog_limit_ns = $realtime + microseconds * 1000.0;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_host(input int cycles);
    repeat (cycles) @(posedge host_clk);
  endtask

  // case data
  logic [31:0] memory_image [0:MEMORY_WORDS-1];
  logic [31:0] memory_content [0:MEMORY_WORDS-1];
  bit memory_known [0:MEMORY_WORDS-1];
  logic [53:0] gate_words [0:MAX_SWITCH_STEPS-1];
  logic [95:0] phase_expected [0:MAX_SWITCH_STEPS-1];
  logic [15:0] torque_expected [0:MAX_MACHINE_STEPS-1];
  logic [31:0] case_counts [0:1];
  logic [23:0] case_plant [0:2];
  logic [31:0] case_registers [0:63];
  int case_register_count;
  int case_gate_count;

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic string case_file(input string name, input string file);
    string path;
    path = {"tests/cases/", name, "/", file};
    if (!file_exists(path)) begin
      path = {"tests/cases/common/", file};
    end
    return path;
  endfunction

  task automatic read_memory_file(input string name, input string file, input int base, input int words);
    string path;
    path = case_file(name, file);
    if (!file_exists(path)) begin
      fail($sformatf("memory image %s of case %s is missing", file, name));
      return;
    end
    $readmemh(path, memory_image, base, base + words - 1);
  endtask

  // Load every vector file of a case into the bench arrays.
  task automatic load_case(input string name);
    string directory;
    int index;
    directory = {"tests/cases/", name, "/"};
    $display("bench: loading case %s", name);
    if (!file_exists({directory, "counts.hex"})) begin
      fail($sformatf("case %s has no counts.hex (run make vectors)", name));
      finish_bench();
    end

    // memory images
    read_memory_file(name, "mem_map_current_even.hex", 12'h000, 512);
    read_memory_file(name, "mem_map_current_odd.hex", 12'h200, 512);
    read_memory_file(name, "mem_map_inductance_even.hex", 12'h400, 512);
    read_memory_file(name, "mem_map_inductance_odd.hex", 12'h600, 512);
    read_memory_file(name, "mem_sine_table.hex", 12'h800, 256);
    read_memory_file(name, "mem_switch_sets.hex", 12'h900, 256);

    // streams
    case_counts[0] = 0;
    case_counts[1] = 0;
    $readmemh({directory, "counts.hex"}, case_counts);
    if (case_counts[0] > MAX_SWITCH_STEPS - 4 || case_counts[1] > MAX_MACHINE_STEPS) begin
      fail($sformatf("case %s is longer than the bench holds", name));
      finish_bench();
    end
    for (index = 0; index < MAX_SWITCH_STEPS; index++) begin
      gate_words[index] = '0;
    end
    $readmemh({directory, "gates.hex"}, gate_words, 0, case_counts[0] - 1);
    $readmemh({directory, "phase.hex"}, phase_expected, 0, case_counts[0] - 1);
    $readmemh({directory, "torque.hex"}, torque_expected, 0, case_counts[1] - 1);
    $readmemh({directory, "plant.hex"}, case_plant);
    case_gate_count = case_counts[0];

    // Switch steps only run inside machine steps, and at most some 40 machine steps hold them back.
    if (case_counts[0] * SWITCH_CYCLES > (case_counts[1] + 2) * MACHINE_CYCLES
        || (case_counts[1] + 1) * MACHINE_CYCLES > case_counts[0] * SWITCH_CYCLES + 40 * MACHINE_CYCLES) begin
      fail($sformatf("case %s does not fit %0d lanes (%0d switch and %0d machine steps): run make vectors", name,
                     MAC_LANES, case_counts[0], case_counts[1]));
      finish_bench();
    end

    // register writes, address and data lines in turn
    for (index = 0; index < 64; index++) begin
      case_registers[index] = 32'h0000_0FFF;
    end
    $readmemh({directory, "regs.hex"}, case_registers);
    case_register_count = 0;
    while (case_register_count < 32 && case_registers[2 * case_register_count] != 32'h0000_0FFF) begin
      case_register_count++;
    end
    $display("bench: case %s has %0d switch steps, %0d machine steps, %0d register writes", name, case_counts[0],
             case_counts[1], case_register_count);
  endtask

  // Host port. The bench samples on the falling host edge and drives just after the rising edge.
  longint request_cycle;
  longint acknowledge_cycle;
  real acknowledge_time;
  real reset_time;

  task automatic randomize_request_fields();
    reg_write = random_word()[0];
    reg_addr = random_word()[11:0];
    reg_wdata = random_word();
  endtask

  task automatic agent_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit acknowledged);
    int waited;
    acknowledged = 1'b0;
    read_data = '0;

    // wait for an idle port
    waited = 0;
    while (host_rst_n !== 1'b1 || reg_ack !== 1'b0) begin
      @(negedge host_clk);
      waited++;
      if (waited > HOST_TIMEOUT_CYCLES) begin
        fail("reg_ack did not return low before a new request");
        return;
      end
    end

    // raise the request
    @(posedge host_clk);
    #(DRIVE_DELAY_NS);
    if (host_rst_n !== 1'b1) begin
      return;
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_cycle = core_cycle;

    // wait for the acknowledge
    waited = 0;
    forever begin
      @(negedge host_clk);
      if (host_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited > HOST_TIMEOUT_CYCLES) begin
        fail($sformatf("no reg_ack for a %s of 0x%03h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    acknowledged = 1'b1;
    acknowledge_cycle = core_cycle;
    acknowledge_time = $realtime;

    // drop the request, the fields are free from here on
    @(posedge host_clk);
    #(DRIVE_DELAY_NS);
    reg_req = 1'b0;
    randomize_request_fields();
    waited = 0;
    forever begin
      @(negedge host_clk);
      if (host_rst_n !== 1'b1 || reg_ack === 1'b0) begin
        break;
      end
      waited++;
      if (waited > HOST_TIMEOUT_CYCLES) begin
        fail($sformatf("reg_ack stays high after a transfer at 0x%03h", address));
        return;
      end
    end
  endtask

  // Every transfer runs in the one agent process, so that the callers stay small.
  bit agent_busy = 1'b0;
  bit agent_write;
  logic [11:0] agent_address;
  logic [31:0] agent_data;
  logic [31:0] agent_read_data;
  bit agent_acknowledged;

  initial begin
    forever begin
      wait (agent_busy);
      agent_transfer(agent_write, agent_address, agent_data, agent_read_data, agent_acknowledged);
      agent_busy = 1'b0;
    end
  end

  // Windows of CONTROL writes. The core sees such a write at a cycle that the host cannot know, so an output
  // interval that overlaps one may hold a halt and is not held to the step length.
  longint control_start [0:7];
  longint control_end [0:7];
  int control_next = 0;

  function automatic bit control_overlap(input longint first, input longint last);
    for (int index = 0; index < 8; index++) begin
      if (control_start[index] <= last && control_end[index] >= first) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic host_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit acknowledged);
    int window;
    window = -1;
    if (write && address == ADDRESS_CONTROL) begin
      window = control_next;
      control_next = (control_next + 1) % 8;
      control_start[window] = core_cycle;
      control_end[window] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    agent_write = write;
    agent_address = address;
    agent_data = data;
    agent_busy = 1'b1;
    wait (!agent_busy);
    read_data = agent_read_data;
    acknowledged = agent_acknowledged;
    if (window >= 0) begin
      control_end[window] = core_cycle + 100;
    end
  endtask

  task automatic host_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acknowledged;
    host_transfer(1'b1, address, data, unused, acknowledged);
    if (!acknowledged) begin
      fail($sformatf("write of 0x%03h was not acknowledged", address));
    end
    if (address < MEMORY_WORDS) begin
      memory_content[address] = data;
      memory_known[address] = 1'b1;
    end
  endtask

  task automatic host_read(input logic [11:0] address, output logic [31:0] data);
    bit acknowledged;
    host_transfer(1'b0, address, 32'h0, data, acknowledged);
    if (!acknowledged) begin
      fail($sformatf("read of 0x%03h was not acknowledged", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    host_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  // Read STATUS and check that halted is the complement of running.
  task automatic read_status(output logic [31:0] value);
    host_read(ADDRESS_STATUS, value);
    if (value[1] !== ~value[0] || value[31:4] !== '0) begin
      fail($sformatf("STATUS reads 0x%08h: halted is not the complement of running", value));
    end
  endtask

  // handshake monitor
  logic acknowledge_previous = 1'b0;
  logic request_previous = 1'b0;

  // From power-up, the reset has acted once a host clock edge has risen with it held. A netlist that starts from
  // random values sees no falling edge of a reset that is low from time zero, so reg_ack is judged only after that.
  logic host_reset_acted = 1'b0;
  always @(posedge host_clk) begin
    if (host_rst_n === 1'b0) begin
      host_reset_acted <= 1'b1;
    end
  end

  always @(negedge host_clk) begin
    if (host_rst_n !== 1'b1) begin
      if (host_reset_acted && reg_ack !== 1'b0) begin
        fail("reg_ack is not low during the host reset");
      end
    end else begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        fail("reg_ack is unknown");
      end
      if (reg_ack === 1'b1 && acknowledge_previous === 1'b0 && request_previous !== 1'b1) begin
        fail("reg_ack rose without a request");
      end
      if (reg_ack === 1'b0 && acknowledge_previous === 1'b1 && request_previous === 1'b1 && reg_req === 1'b1) begin
        fail("reg_ack fell while reg_req was still high");
      end
    end
    acknowledge_previous = (host_rst_n === 1'b1) ? reg_ack : 1'b0;
    request_previous = reg_req;
  end

  // Resets. The bench's host is reset with the block, so it drops reg_req at once.
  int run_segment = 0;
  int core_reset_count = 0;

  task automatic pulse_core_reset(input real length_ns);
    core_rst_n = 1'b0;
    run_segment++;
    core_reset_count++;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_host_reset(input real length_ns);
    host_rst_n = 1'b0;
    reg_req = 1'b0;
    #(length_ns);
    host_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets(input real core_length_ns, input real host_length_ns);
    fork
      pulse_core_reset(core_length_ns);
      pulse_host_reset(host_length_ns);
    join
  endtask

  function automatic real core_reset_minimum();
    return 4.0 * core_period_ns;
  endfunction

  function automatic real host_reset_minimum();
    return 4.0 * HOST_PERIOD_NS;
  endfunction

  // Reset the core alone between cases and wait for its synchronizer.
  task automatic reset_core_for_case();
    @(posedge core_clk);
    #(2.0);
    pulse_core_reset(6.0 * core_period_ns);
    wait_core(4);
    check_outputs_zero("after a core reset");
  endtask

  task automatic check_outputs_zero(input string when);
    if (phase_valid !== 1'b0 || torque_valid !== 1'b0 || phase_current !== '0 || phase_voltage !== '0
        || torque_value !== '0) begin
      fail($sformatf("outputs are not zero %s: phase_valid %b current %h voltage %h torque_valid %b torque %h",
                     when, phase_valid, phase_current, phase_voltage, torque_valid, torque_value));
    end
  endtask

  // Output monitor. Outputs are sampled on the falling core edge, so core_cycle names the edge that registered them.
  bit compare_enable = 1'b0;
  int phase_index = 0;
  int torque_index = 0;
  int phase_count = 0;
  int torque_count = 0;
  longint phase_cycle_last = 0;
  longint torque_cycle_last = 0;
  int phase_segment_last = -1;
  int torque_segment_last = -1;
  int phase_interval_max = 0;
  int torque_interval_max = 0;
  real phase_time_first = 0.0;
  real output_time_last = 0.0;
  longint run_start_cycle = 0;
  int run_start_segment = -1;
  bit timing_enable = 1'b0;
  bit timing_check_enable = 1'b1;
  longint phase_cycles [0:MAX_SWITCH_STEPS-1];
  logic [47:0] phase_current_seen [0:MAX_SWITCH_STEPS-1];

  // Recent phase outputs, kept past the end of the case arrays
  localparam int RECENT_STEPS = 64;
  longint recent_cycles [0:RECENT_STEPS-1];
  logic [47:0] recent_currents [0:RECENT_STEPS-1];
  int gate_mode [0:MAX_SWITCH_STEPS-1];
  logic [54:0] gate_schedule [0:63];
  bit gate_noise = 1'b0;
  longint gate_noise_end = 0;

  // First switch slot edge at or after the end of a machine step, counted from R0.
  localparam int FIRST_COMMIT_STEP = 10;

  function automatic longint first_live_edge(input int machine_step);
    return SWITCH_CYCLES * (((machine_step + 1) * MACHINE_CYCLES + SWITCH_CYCLES - 1) / SWITCH_CYCLES);
  endfunction

  function automatic string phase_text(input logic [47:0] value);
    return $sformatf("a %0d b %0d c %0d", $signed(value[15:0]), $signed(value[31:16]), $signed(value[47:32]));
  endfunction

  task automatic clear_gate_schedule();
    for (int slot = 0; slot < 64; slot++) begin
      gate_schedule[slot] = '0;
    end
  endtask

  // Turn a dead-time word of one leg into an overlap with the same fractions.
  function automatic logic [53:0] shoot_through_word(input logic [53:0] word, input int leg);
    logic [53:0] result;
    int upper;
    int lower;
    int upper_stamp;
    int lower_stamp;
    result = word;
    upper = 2 * leg;
    lower = 2 * leg + 1;
    upper_stamp = int'(word[7 * upper +: 7]);
    lower_stamp = int'(word[7 * lower +: 7]);
    result[7 * upper +: 7] = lower_stamp[6:0];
    result[7 * lower +: 7] = upper_stamp[6:0];
    return result;
  endfunction

  // A leg has dead time between one gate's falling edge and the other's rising edge.
  function automatic bit dead_time_leg(input logic [53:0] word, input int leg);
    int upper;
    int lower;
    int upper_stamp;
    int lower_stamp;
    bit upper_level;
    bit lower_level;
    upper = 2 * leg;
    lower = 2 * leg + 1;
    if (!word[42 + upper] || !word[42 + lower]) begin
      return 1'b0;
    end
    upper_level = word[48 + upper];
    lower_level = word[48 + lower];
    upper_stamp = int'(word[7 * upper +: 7]);
    lower_stamp = int'(word[7 * lower +: 7]);
    if (upper_level && !lower_level) begin
      return lower_stamp < upper_stamp;
    end
    if (!upper_level && lower_level) begin
      return upper_stamp < lower_stamp;
    end
    return 1'b0;
  endfunction

  // A word that repeats the previous levels with no edges.
  function automatic bit hold_word(input int step);
    if (step < 3 || step >= case_gate_count) begin
      return 1'b0;
    end
    return gate_words[step][47:42] == 6'b0 && gate_words[step][53:48] == gate_words[step - 1][53:48];
  endfunction

  // Schedule the gate words that follow the phase output of step s.
  task automatic schedule_gates(input int step);
    int target;
    logic [53:0] word;
    target = step + 2;
    if (target < MAX_SWITCH_STEPS && gate_mode[target] != GATE_OMIT) begin
      word = (target < case_gate_count) ? gate_words[target]
             : {case_gate_count > 0 ? gate_words[case_gate_count - 1][53:48] : 6'b0, 48'b0};
      if (gate_mode[target] >= GATE_SHOOT_A && gate_mode[target] < GATE_SHOOT_A + 3) begin
        word = shoot_through_word(word, gate_mode[target] - GATE_SHOOT_A);
      end
      gate_schedule[(core_cycle + 1) % 64] = {1'b1, word};
    end

    // An extra word early in the window of step s+3 makes that step overrun.
    if (step + 3 < MAX_SWITCH_STEPS && gate_mode[step + 3] == GATE_EXTRA) begin
      gate_schedule[(core_cycle + 4) % 64] = {1'b1, random_word()[21:0], random_word()};
    end
  endtask

  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      phase_index = 0;
      torque_index = 0;
      phase_segment_last = -1;
      torque_segment_last = -1;
      timing_enable = 1'b0;
    end else begin
      if (phase_valid !== 1'b0 && phase_valid !== 1'b1) begin
        fail("phase_valid is unknown");
      end
      if (torque_valid !== 1'b0 && torque_valid !== 1'b1) begin
        fail("torque_valid is unknown");
      end
      if (phase_valid === 1'b1) begin
        phase_output();
      end
      if (torque_valid === 1'b1) begin
        torque_output();
      end
    end
  end

  task automatic phase_output();
    longint interval;
    logic [95:0] expected;
    logic [95:0] seen;

    // interval and slot timing
    if (phase_segment_last == core_reset_count && !control_overlap(phase_cycle_last, core_cycle)) begin
      interval = core_cycle - phase_cycle_last;
      if (interval > phase_interval_max) begin
        phase_interval_max = int'(interval);
      end
      if (interval != SWITCH_CYCLES) begin
        fail($sformatf("phase_valid of step %0d came %0d cycles after the last one, expected %0d", phase_index,
                       interval, SWITCH_CYCLES));
      end
    end
    if (timing_enable && timing_check_enable && run_start_segment == run_segment) begin
      if ((core_cycle - run_start_cycle - PHASE_LATENCY) % SWITCH_CYCLES != 0) begin
        fail($sformatf("phase_valid of step %0d is off the switch slots (R0 at edge %0d)", phase_index,
                       run_start_cycle));
      end

      // The seeds of the first part B1 load the settle count at the end of machine step 2, so every case
      // from core reset makes its first commit at the end of machine step 10.
      if (phase_index == 0 && core_cycle != run_start_cycle + first_live_edge(FIRST_COMMIT_STEP) + PHASE_LATENCY) begin
        fail($sformatf("first live switch step registered at edge R0 + %0d, expected R0 + %0d", core_cycle
                       - run_start_cycle, first_live_edge(FIRST_COMMIT_STEP) + PHASE_LATENCY));
      end
      if (phase_index == 0) begin
        $display("bench: first live switch step at edge R0 + %0d", core_cycle - PHASE_LATENCY - run_start_cycle);
      end
    end
    phase_cycle_last = core_cycle;
    phase_segment_last = core_reset_count;
    if (phase_index == 0) begin
      phase_time_first = $realtime;
    end

    // compare
    seen = {phase_voltage, phase_current};
    if (compare_enable && phase_index < phase_count) begin
      expected = phase_expected[phase_index];
      if (seen !== expected) begin
        fail($sformatf("switch step %0d: current %s, expected %s; voltage %s, expected %s", phase_index,
                       phase_text(phase_current), phase_text(expected[47:0]), phase_text(phase_voltage),
                       phase_text(expected[95:48])));
      end
      output_time_last = $realtime;
    end
    if (phase_index < MAX_SWITCH_STEPS) begin
      phase_cycles[phase_index] = core_cycle;
      phase_current_seen[phase_index] = phase_current;
    end
    recent_cycles[phase_index % RECENT_STEPS] = core_cycle;
    recent_currents[phase_index % RECENT_STEPS] = phase_current;
    if (compare_enable) begin
      schedule_gates(phase_index);
    end
    schedule_planned_gate(phase_index);
    check_neutral_sum(phase_index);
    phase_index++;
  endtask

  task automatic torque_output();
    longint interval;
    if (torque_segment_last == core_reset_count && !control_overlap(torque_cycle_last, core_cycle)) begin
      interval = core_cycle - torque_cycle_last;
      if (interval > torque_interval_max) begin
        torque_interval_max = int'(interval);
      end
      if (interval != MACHINE_CYCLES) begin
        fail($sformatf("torque_valid of step %0d came %0d cycles after the last one, expected %0d", torque_index,
                       interval, MACHINE_CYCLES));
      end
    end

    // The first torque after a core reset fixes R0: step 0 ends two machine steps after it.
    if (torque_index == 0 && run_start_segment != run_segment) begin
      run_start_cycle = core_cycle - 2 * MACHINE_CYCLES;
      run_start_segment = run_segment;
      timing_enable = 1'b1;
    end else if (timing_enable && timing_check_enable && run_start_segment == run_segment
                 && (core_cycle - run_start_cycle) % MACHINE_CYCLES != 0) begin
      fail($sformatf("torque_valid of step %0d is off the machine steps", torque_index));
    end
    torque_cycle_last = core_cycle;
    torque_segment_last = core_reset_count;

    if (compare_enable && torque_index < torque_count) begin
      if (torque_value !== torque_expected[torque_index]) begin
        fail($sformatf("machine step %0d: torque %0d, expected %0d", torque_index, $signed(torque_value),
                       $signed(torque_expected[torque_index])));
      end
      output_time_last = $realtime;
    end
    torque_index++;
  endtask

  // gate driver
  always @(posedge core_clk) begin
    logic [54:0] entry;
    #(DRIVE_DELAY_NS);
    entry = gate_schedule[core_cycle % 64];
    if (entry[54]) begin
      gate_schedule[core_cycle % 64] = '0;
      gate_valid = 1'b1;
      gate_level = entry[53:48];
      gate_edge = entry[47:42];
      gate_stamp = entry[41:0];
    end else if (gate_noise && core_cycle < gate_noise_end) begin
      gate_valid = random_word()[0];
      gate_level = random_word()[5:0];
      gate_edge = random_word()[5:0];
      gate_stamp = {random_word()[9:0], random_word()};
    end else begin
      gate_valid = 1'b0;
    end
  end

  // Plant wiggle. The angle and speed change in every cycle except at the sample edges cm - 1 of a run, where
  // they hold the case values, so a design that samples them at any other edge reads a random value.
  bit plant_noise = 1'b0;
  int plant_noise_cycles = 0;

  always @(posedge core_clk) begin
    #(DRIVE_DELAY_NS);
    if (plant_noise && timing_enable && run_start_segment == run_segment && core_rst_n === 1'b1) begin
      if ((core_cycle + 1 - run_start_cycle) % MACHINE_CYCLES == MACHINE_CYCLES - 1) begin
        plant_angle = case_plant[0][15:0];
        plant_speed = case_plant[1];
      end else begin
        plant_angle = random_word()[15:0];
        plant_speed = random_word()[23:0];
        plant_noise_cycles++;
      end
    end else if (plant_noise) begin
      plant_angle = case_plant[0][15:0];
      plant_speed = case_plant[1];
    end
  end

  // Memory and register loading
  bit memory_needed [0:MEMORY_WORDS-1];

  // Mark the words that the engine reads in a case: the flux maps, the sine words of the case's constant angle
  // and words 0 to 5 of the active conductance set.
  task automatic mark_needed_words();
    logic [15:0] angle;
    logic [15:0] theta;
    logic [4:0] set_select;
    for (int address = 0; address < MEMORY_WORDS; address++) begin
      memory_needed[address] = address < 12'h800;
    end
    angle = case_plant[0][15:0];
    for (int phase = 0; phase < 3; phase++) begin
      theta = (phase == 0) ? angle : (phase == 1) ? angle - 16'h5555 : angle + 16'h5555;
      memory_needed[12'h800 + theta[15:8]] = 1'b1;
      memory_needed[12'h800 + (16'(theta + 16'h4000) >> 8)] = 1'b1;
      memory_needed[12'h800 + (16'({theta[14:0], 1'b0} + 16'h4000) >> 8)] = 1'b1;
    end
    set_select = case_register(ADDRESS_SET_SELECT);
    for (int word = 0; word < 6; word++) begin
      memory_needed[12'h900 + 8 * set_select + word] = 1'b1;
    end
  endtask

  task automatic write_memory_image(input bit every_word);
    int written;
    written = 0;
    $display("bench: writing memory images through the register port");
    for (int address = 0; address < MEMORY_WORDS; address++) begin
      if (every_word || (memory_needed[address]
                         && (!memory_known[address] || memory_content[address] !== memory_image[address]))) begin
        host_write(address[11:0], memory_image[address]);
        written++;
      end
    end
    $display("bench: %0d memory words written", written);
  endtask

  task automatic read_back_memory(input string what);
    logic [31:0] value;
    int mismatches;
    mismatches = 0;
    $display("bench: reading back every memory word (%s)", what);
    for (int address = 0; address < MEMORY_WORDS; address++) begin
      host_read(address[11:0], value);
      if (value !== memory_content[address]) begin
        mismatches++;
        if (mismatches <= 3) begin
          fail($sformatf("%s: word 0x%03h reads 0x%08h, expected 0x%08h", what, address, value,
                         memory_content[address]));
        end
      end
    end
    $display("bench: %0d memory words read back, %0d mismatches", MEMORY_WORDS, mismatches);
  endtask

  // Readback value of a register write, after masking and sign extension.
  function automatic logic [31:0] register_readback(input logic [11:0] address, input logic [31:0] data);
    case (address)
      ADDRESS_CONTROL: return {31'b0, data[0]};
      ADDRESS_SET_SELECT: return {27'b0, data[4:0]};
      ADDRESS_R_S, ADDRESS_K_W, ADDRESS_K_TQ: return {15'b0, data[16:0]};
      ADDRESS_PSI_D0, ADDRESS_PSI_Q0: return {{8{data[23]}}, data[23:0]};
      ADDRESS_GRID_SHIFT: return {28'b0, data[3:0]};
      default: return 32'h0;
    endcase
  endfunction

  task automatic write_case_registers();
    logic [11:0] address;
    logic [31:0] data;
    for (int index = 0; index < case_register_count; index++) begin
      address = case_registers[2 * index][11:0];
      data = case_registers[2 * index + 1];
      host_write(address, data);
    end
    for (int index = 0; index < case_register_count; index++) begin
      address = case_registers[2 * index][11:0];
      data = case_registers[2 * index + 1];
      expect_read(address, register_readback(address, data), "case register");
    end
  endtask

  task automatic set_plant_inputs();
    plant_angle = case_plant[0][15:0];
    plant_speed = case_plant[1];
    plant_vdc = case_plant[2][15:0];
  endtask

  // Prepare a case from core reset: memories, registers, plant and idle gates.
  task automatic prepare_case(input string name, input int phase_limit, input int torque_limit);
    compare_enable = 1'b0;
    load_case(name);
    reset_core_for_case();
    mark_needed_words();
    write_memory_image(1'b0);
    write_case_registers();
    set_plant_inputs();
    clear_gate_schedule();
    for (int step = 0; step < MAX_SWITCH_STEPS; step++) begin
      gate_mode[step] = GATE_NORMAL;
    end
    gate_valid = 1'b0;
    gate_level = gate_words[0][53:48];
    gate_edge = '0;
    gate_stamp = '0;
    phase_count = (phase_limit >= 0 && phase_limit < case_counts[0]) ? phase_limit : case_counts[0];
    torque_count = (torque_limit >= 0 && torque_limit < case_counts[1]) ? torque_limit : case_counts[1];
    if (phase_count < case_counts[0] && torque_limit < 0) begin
      torque_count = (phase_count * SWITCH_CYCLES) / MACHINE_CYCLES;
    end
    compare_enable = 1'b1;
  endtask

  // The run segment changes before the write, because outputs can come out before its acknowledge.
  task automatic start_engine();
    run_segment++;
    host_write(ADDRESS_CONTROL, 32'h1);
  endtask

  // Clear the run bit and poll STATUS until halted.
  task automatic stop_engine();
    logic [31:0] status;
    int polls;
    run_segment++;
    host_write(ADDRESS_CONTROL, 32'h0);
    polls = 0;
    forever begin
      read_status(status);
      if (status[1] === 1'b1) begin
        break;
      end
      polls++;
      if (polls > 40) begin
        fail("STATUS.halted did not rise after the run bit was cleared");
        return;
      end
    end
  endtask

  // Wait until both streams have reached their counts.
  task automatic wait_streams(input string what);
    longint limit;
    int reported;
    limit = core_cycle + longint'(torque_count + 16) * MACHINE_CYCLES + longint'(phase_count + 16) * SWITCH_CYCLES
            + 4000;
    reported = 0;
    while (phase_index < phase_count || torque_index < torque_count) begin
      @(negedge core_clk);
      if (phase_index >= reported + 500) begin
        reported = phase_index;
        $display("bench: %s: %0d of %0d switch steps, %0d of %0d machine steps", what, phase_index, phase_count,
                 torque_index, torque_count);
      end
      if (core_cycle > limit) begin
        fail($sformatf("%s: only %0d of %0d switch steps and %0d of %0d machine steps came out", what, phase_index,
                       phase_count, torque_index, torque_count));
        return;
      end
    end
    $display("bench: %s: %0d switch steps and %0d machine steps compared", what, phase_count, torque_count);
  endtask

  task automatic wait_phase_index(input int target);
    longint limit;
    limit = core_cycle + longint'(target - phase_index + 40) * SWITCH_CYCLES + 20 * MACHINE_CYCLES + 2000;
    while (phase_index < target) begin
      @(negedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("switch step %0d never came out", target));
        return;
      end
    end
  endtask

  // Run one whole case from core reset against the model.
  task automatic run_case(input string name, input int phase_limit, input int torque_limit);
    prepare_case(name, phase_limit, torque_limit);
    start_engine();
    wait_streams(name);
    stop_engine();
    compare_enable = 1'b0;
  endtask

  // Power-up reset of both domains and the reset values of the registers.
  task automatic power_up();
    gate_valid = 1'b0;
    gate_level = '0;
    gate_edge = '0;
    gate_stamp = '0;
    plant_angle = '0;
    plant_speed = '0;
    plant_vdc = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    randomize_request_fields();
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    clear_gate_schedule();
    for (int index = 0; index < 8; index++) begin
      control_start[index] = -1;
      control_end[index] = -1;
    end
    for (int address = 0; address < MEMORY_WORDS; address++) begin
      memory_known[address] = 1'b0;
      memory_content[address] = '0;
    end
    for (int step = 0; step < MAX_SWITCH_STEPS; step++) begin
      gate_mode[step] = GATE_NORMAL;
    end
    fork
      begin
        #(core_reset_minimum() + 2.0);
        core_rst_n = 1'b1;
      end
      begin
        #(host_reset_minimum() + 3.0);
        host_rst_n = 1'b1;
      end
    join
    wait_host(4);
    check_outputs_zero("after power-up reset");
  endtask

  task automatic check_register_reset_values(input string when);
    expect_read(ADDRESS_CONTROL, 32'h0, {"CONTROL ", when});
    expect_read(ADDRESS_STATUS, 32'h2, {"STATUS ", when});
    expect_read(ADDRESS_FLAGS, 32'h0, {"FLAGS ", when});
    for (logic [11:0] address = ADDRESS_SET_SELECT; address <= ADDRESS_GRID_SHIFT; address++) begin
      expect_read(address, 32'h0, {"RW register ", when});
    end
    for (logic [11:0] address = ADDRESS_SWITCH_COUNT; address <= ADDRESS_SETTLE; address++) begin
      expect_read(address, 32'h0, {"RO register ", when});
    end
  endtask

  // Engine and register knowledge of the bench
  bit engine_running = 1'b0;
  logic [31:0] register_value = '0;
  logic [11:0] address_pool [0:15];

  function automatic logic [31:0] case_register(input logic [11:0] address);
    logic [31:0] value;
    value = '0;
    for (int index = 0; index < case_register_count; index++) begin
      if (case_registers[2 * index][11:0] == address) begin
        value = register_readback(address, case_registers[2 * index + 1]);
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] random_constant(input logic [31:0] avoid);
    logic [31:0] value;
    do begin
      value = {15'b0, random_word()[16:0]};
    end while (value == avoid || value == 0);
    return value;
  endfunction

  task automatic wait_running();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_status(status);
      if (status[0] === 1'b1) begin
        break;
      end
      polls++;
      if (polls > 20) begin
        fail("STATUS.running did not rise after the run bit was set");
        return;
      end
    end
  endtask

  // Length of an undisturbed transfer in core cycles, from reg_req rising to reg_ack falling.
  task automatic measure_transfer(input int kind, output int cycles);
    logic [31:0] unused;
    bit acknowledged;
    logic [11:0] address;
    logic [31:0] data;
    bit write;
    write = (kind == KIND_MEMORY_WRITE || kind == KIND_REGISTER_WRITE);
    address = (kind <= KIND_MEMORY_READ) ? 12'h123 : ADDRESS_R_S;
    data = (kind <= KIND_MEMORY_READ) ? random_word() : random_constant(0);
    host_transfer(write, address, data, unused, acknowledged);
    if (write && kind <= KIND_MEMORY_READ) begin
      memory_content[address] = data;
      memory_known[address] = 1'b1;
    end
    if (write && kind == KIND_REGISTER_WRITE) begin
      register_value = data;
    end
    cycles = int'(core_cycle - request_cycle);
  endtask

  task automatic pulse_reset_kind(input int reset_kind);
    reset_time = $realtime;
    case (reset_kind)
      RESET_CORE: pulse_core_reset(core_reset_minimum());
      RESET_HOST: pulse_host_reset(host_reset_minimum());
      default: pulse_both_resets(core_reset_minimum(), host_reset_minimum());
    endcase
  endtask

  function automatic string kind_text(input int kind);
    case (kind)
      KIND_MEMORY_WRITE: return "memory write";
      KIND_MEMORY_READ: return "memory read";
      KIND_REGISTER_WRITE: return "register write";
      KIND_REGISTER_READ: return "register read";
      default: return "CONTROL write";
    endcase
  endfunction

  function automatic string reset_text(input int reset_kind);
    case (reset_kind)
      RESET_CORE: return "core reset";
      RESET_HOST: return "host reset";
      default: return "both resets";
    endcase
  endfunction

  // One transfer with a reset pulse at a core-cycle offset from reg_req rising. With offset -1 the reset comes
  // first and the request is raised while it is asserted.
  task automatic sweep_iteration(input int kind, input int reset_kind, input int offset, input bit use_pool);
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_data;
    logic [31:0] value;
    logic [31:0] follow;
    bit acknowledged;
    bit running;
    bit write;
    bit core_reset;
    bit acknowledged_first;
    string what;

    running = engine_running;
    reset_time = 1.0e30;
    write = (kind == KIND_MEMORY_WRITE || kind == KIND_REGISTER_WRITE || kind == KIND_CONTROL_WRITE);
    core_reset = (reset_kind != RESET_HOST);
    what = $sformatf("%s with %s at offset %0d%s", kind_text(kind), reset_text(reset_kind), offset,
                     running ? " while running" : "");

    // target and values
    if (kind <= KIND_MEMORY_READ) begin
      address = use_pool ? address_pool[random_range(0, 15)] : 12'(random_range(1, MEMORY_WORDS - 1));
      if (!memory_known[address]) begin
        host_write(address, random_word());
      end
      old_value = memory_content[address];
      do begin
        new_value = random_word();
      end while (new_value == old_value);
    end else if (kind == KIND_CONTROL_WRITE) begin
      address = ADDRESS_CONTROL;
      old_value = 32'h1;
      new_value = 32'h1;
    end else begin
      address = ADDRESS_R_S;
      old_value = register_value;
      new_value = random_constant(old_value);
    end

    // transfer and reset
    fork
      begin
        if (offset < 0) begin
          #(0.5);
        end
        host_transfer(write, address, new_value, read_data, acknowledged);
      end
      begin
        if (offset >= 0) begin
          wait (reg_req === 1'b1);
          repeat (offset) @(posedge core_clk);
          #(2.0);
        end
        pulse_reset_kind(reset_kind);
      end
    join
    if (core_reset) begin
      engine_running = 1'b0;
    end
    acknowledged_first = acknowledged && acknowledge_time < reset_time;
    if (reset_kind == RESET_CORE && !acknowledged) begin
      fail({what, ": the transfer was never acknowledged"});
    end

    // outcome
    case (kind)
      KIND_MEMORY_WRITE: begin
        if (running && core_reset) begin
          expect_halted_after_reset();
        end
        if (engine_running) begin
          stop_engine();
          engine_running = 1'b0;
        end
        host_read(address, value);
        if (value !== old_value && value !== new_value) begin
          fail($sformatf("%s: word 0x%03h holds 0x%08h, neither old 0x%08h nor new 0x%08h", what, address, value,
                         old_value, new_value));
        end else if (!running && acknowledged && value !== new_value) begin
          fail($sformatf("%s: acknowledged write of 0x%03h lost", what, address));
        end else if (running && !core_reset && value !== old_value) begin
          fail($sformatf("%s: refused write of 0x%03h changed the memory", what, address));
        end
        memory_content[address] = value;
      end
      KIND_MEMORY_READ: begin
        if (acknowledged) begin
          if (!running && read_data !== old_value) begin
            fail($sformatf("%s: word 0x%03h read as 0x%08h, holds 0x%08h", what, address, read_data, old_value));
          end
          if (running && !core_reset && read_data !== 32'h0) begin
            fail($sformatf("%s: refused read of 0x%03h returned 0x%08h", what, address, read_data));
          end
          if (running && core_reset && read_data !== 32'h0 && read_data !== old_value) begin
            fail($sformatf("%s: word 0x%03h read as 0x%08h, holds 0x%08h", what, address, read_data, old_value));
          end
        end
      end
      KIND_REGISTER_WRITE: begin
        host_read(ADDRESS_R_S, value);
        if (core_reset) begin
          if (value !== 32'h0 && value !== new_value) begin
            fail($sformatf("%s: R_S reads 0x%05h, expected 0 or the new 0x%05h (old 0x%05h)", what, value,
                           new_value, old_value));
          end else if (reset_kind == RESET_CORE && offset < 0 && value !== new_value) begin
            fail($sformatf("%s: write raised during the core reset was lost (R_S 0x%05h)", what, value));
          end else if (acknowledged_first && value !== 32'h0) begin
            fail($sformatf("%s: write acknowledged before the core reset took effect again after it", what));
          end
        end else begin
          if (value !== old_value && value !== new_value) begin
            fail($sformatf("%s: R_S reads 0x%05h, neither old 0x%05h nor new 0x%05h", what, value, old_value,
                           new_value));
          end else if (acknowledged && !running && value !== new_value) begin
            fail($sformatf("%s: acknowledged write of R_S lost", what));
          end else if (running && value !== old_value) begin
            fail($sformatf("%s: refused write of R_S changed it", what));
          end
        end
        register_value = value;
      end
      KIND_REGISTER_READ: begin
        if (acknowledged) begin
          if (core_reset && read_data !== old_value && read_data !== 32'h0) begin
            fail($sformatf("%s: R_S read as 0x%05h, expected 0x%05h or 0", what, read_data, old_value));
          end
          if (acknowledged_first && read_data !== old_value) begin
            fail($sformatf("%s: read acknowledged before the reset saw 0x%05h, not 0x%05h", what, read_data,
                           old_value));
          end
          if (core_reset && reset_kind == RESET_CORE && offset < 0 && read_data !== 32'h0) begin
            fail($sformatf("%s: read raised during the core reset saw 0x%05h, not the cleared value", what,
                           read_data));
          end
          if (!core_reset && read_data !== old_value) begin
            fail($sformatf("%s: R_S read as 0x%05h, holds 0x%05h", what, read_data, old_value));
          end
        end
        if (core_reset) begin
          register_value = '0;
        end
      end
      default: begin
        expect_read(ADDRESS_CONTROL, 32'h1, {what, ": CONTROL"});
      end
    endcase

    // Follow with a write and a read of the same target, which also shows a late replay.
    if (!engine_running) begin
      if (kind <= KIND_MEMORY_READ) begin
        follow = random_word();
        host_write(address, follow);
        expect_read(address, follow, {what, ": follow-up"});
      end else begin
        follow = random_constant(register_value);
        host_write(ADDRESS_R_S, follow);
        register_value = follow;
        expect_read(ADDRESS_R_S, follow, {what, ": follow-up"});
      end
    end else begin
      expect_read(ADDRESS_R_S, register_value, {what, ": follow-up"});
    end
  endtask

  task automatic expect_halted_after_reset();
    logic [31:0] status;
    read_status(status);
    if (status[1] !== 1'b1) begin
      fail("the engine is not halted after a core reset");
    end
  endtask

  // Sweep a reset across every core cycle of a transfer of each kind.
  task automatic reset_sweep(input int reset_kind, input int kind_first, input int kind_last, input bit use_pool);
    int duration;
    for (int kind = kind_first; kind <= kind_last; kind++) begin
      measure_transfer(kind, duration);
      $display("bench: %s sweep over a %s of %0d core cycles", reset_text(reset_kind), kind_text(kind), duration);
      for (int offset = -1; offset <= duration + 2; offset++) begin
        sweep_iteration(kind, reset_kind, offset, use_pool);
      end
    end
  endtask

  // Check the words that a sweep touched, and the word at 0x000 that no sweep addresses.
  task automatic check_known_memory(input string what);
    logic [31:0] value;
    int checked;
    checked = 0;
    for (int address = 0; address < MEMORY_WORDS; address++) begin
      if (memory_known[address] && (address == 0 || memory_content[address] !== memory_image[address])) begin
        host_read(address[11:0], value);
        checked++;
        if (value !== memory_content[address]) begin
          fail($sformatf("%s: word 0x%03h reads 0x%08h, expected 0x%08h", what, address, value,
                         memory_content[address]));
        end
      end
    end
    $display("bench: %s: %0d memory words checked", what, checked);
  endtask

  // Workload and figures. R3, R8 and R9 are covered by timing and flow runs, and R10 by the machine-step figure here.
  task automatic test_workload();
    real load_start;
    real load_end;
    real idle_start;
    real idle_end;
    int outputs_before;
    set_watchdog(20000.0);
    prepare_case("workload", -1, -1);
    phase_interval_max = 0;
    torque_interval_max = 0;
    start_engine();
    engine_running = 1'b1;
    wait_streams("workload");
    load_start = phase_time_first;
    load_end = output_time_last;
    stop_engine();
    engine_running = 1'b0;
    compare_enable = 1'b0;

    // idle window, halted with clocks running and inputs still
    wait_core(64);
    outputs_before = phase_index + torque_index;
    idle_start = $realtime;
    wait_core(IDLE_CYCLES);
    idle_end = $realtime;
    if (phase_index + torque_index != outputs_before) begin
      fail("outputs came out while the engine was halted");
    end
    if (phase_interval_max == 0 || torque_interval_max == 0) begin
      fail("no step intervals were measured");
    end
    $display("FIGURE switch_step_cycles %0d", phase_interval_max);
    $display("FIGURE machine_step_cycles %0d", torque_interval_max);
    $display("FIGURE mac_lanes %0d", MAC_LANES);
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
  endtask

  // R1: every memory word written and read back while halted, then a run against the model.
  task automatic test_memories();
    set_watchdog(20000.0);
    check_register_reset_values("after power-up");
    // The map images hold a different word at nearly every address, but the sine table and the conductance sets
    // repeat words, so those two macros get an address-unique pattern first to show any address aliasing.
    $display("bench: writing an address-unique pattern to the sine table and the conductance sets");
    for (int address = 12'h800; address < MEMORY_WORDS; address++) begin
      host_write(address[11:0], random_word() ^ {address[11:0], 8'h5A, address[11:0]});
    end
    for (int address = 12'h800; address < MEMORY_WORDS; address++) begin
      expect_read(address[11:0], memory_content[address], "pattern");
    end
    load_case(case_name);
    write_memory_image(1'b1);
    read_back_memory("case image");
    run_case(case_name, phase_limit, -1);
  endtask

  // R4, R6: core reset alone, mid-traffic and in every cycle of each kind of transfer.
  task automatic test_core_reset();
    logic [31:0] value;
    logic [11:0] address;
    longint earliest_normal;
    longint earliest_scan;
    set_watchdog(30000.0);

    // mid-traffic reset while the engine runs against the model
    prepare_case(case_name, phase_limit, -1);
    register_value = case_register(ADDRESS_R_S);
    start_engine();
    engine_running = 1'b1;
    wait_phase_index(random_range(20, 150));
    $display("bench: core reset in mid-traffic at switch step %0d", phase_index);
    fork
      begin
        repeat (4) begin
          host_read(ADDRESS_SWITCH_COUNT, value);
        end
      end
      begin
        wait_core(random_range(5, 90));
        #(2.0);
        pulse_core_reset(core_reset_minimum() + core_period_ns * random_range(0, 3));
      end
    join
    engine_running = 1'b0;
    compare_enable = 1'b0;
    wait_core(4);
    check_outputs_zero("after a core reset in mid-traffic");
    check_register_reset_values("after a core reset in mid-traffic");
    wait_core(4 * MACHINE_CYCLES);
    if (phase_index != 0 || torque_index != 0) begin
      fail("outputs came out after a core reset without a new run");
    end
    register_value = '0;

    // reset in every cycle of a transfer
    reset_sweep(RESET_CORE, KIND_MEMORY_WRITE, KIND_REGISTER_READ, 1'b0);

    // access in the first host cycle after the reset ends
    $display("bench: accesses in the first host cycle after a core reset");
    for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
      wait_core(random_range(0, 3));
      #(random_range(1, 11));
      pulse_core_reset(core_reset_minimum());
      value = random_constant(0);
      if (repeat_index % 2 == 0) begin
        host_write(ADDRESS_R_S, value);
        expect_read(ADDRESS_R_S, value, "write in the first host cycle after a core reset");
      end else begin
        address = 12'(random_range(1, MEMORY_WORDS - 1));
        host_write(address, value);
        expect_read(address, value, "memory write in the first host cycle after a core reset");
      end
    end

    // no replay of a finished write after a later core reset
    $display("bench: core resets after finished writes");
    for (int delay = 0; delay < 12; delay++) begin
      host_write(ADDRESS_R_S, random_constant(0));
      host_write(ADDRESS_CONTROL, 32'h1);
      wait_host(delay);
      #(random_range(1, 30));
      pulse_core_reset(core_reset_minimum());
      wait_core(4);
      expect_read(ADDRESS_CONTROL, 32'h0, "CONTROL after a finished write and a core reset");
      expect_read(ADDRESS_R_S, 32'h0, "R_S after a finished write and a core reset");
      wait_core(3 * MACHINE_CYCLES);
      if (torque_index != 0 || phase_index != 0) begin
        fail("the engine ran again after a core reset: the run write was replayed");
      end
      expect_halted_after_reset();
    end
    check_known_memory("after the core reset sweeps");

    // The reset synchronizer holds the core two edges longer than the pin, which scan mode bypasses.
    run_start_sweep(1'b0, earliest_normal);
    run_start_sweep(1'b1, earliest_scan);
    scan_mode = 1'b0;
    $display("bench: earliest run start %0d edges after the core reset pin rose, %0d in scan mode", earliest_normal,
             earliest_scan);
    if (earliest_normal - earliest_scan != 2) begin
      fail($sformatf("the core left reset %0d edges later than with the synchronizer bypassed, expected 2",
                     earliest_normal - earliest_scan));
    end

    // run from the first step after a reset
    run_case(case_name, phase_limit, -1);
  endtask

  // Sweep a core reset across a run bit write and return the earliest R0, counted from the edge before the reset
  // pin rose. A write that the core had taken in before the reset waits for the core to leave it, so the earliest
  // start follows the release.
  task automatic run_start_sweep(input bit scan, output longint earliest);
    logic [31:0] unused;
    bit acknowledged;
    longint release_cycle;
    longint delay;
    int started;
    string mode;
    earliest = -1;
    started = 0;
    scan_mode = scan;
    mode = scan ? " in scan mode" : "";
    for (int offset = 0; offset < 16; offset++) begin
      run_segment++;
      fork
        host_transfer(1'b1, ADDRESS_CONTROL, 32'h1, unused, acknowledged);
        begin
          wait (reg_req === 1'b1);
          repeat (offset) @(posedge core_clk);
          #(2.0);
          pulse_core_reset(core_reset_minimum());
          release_cycle = core_cycle;
        end
      join
      wait_core(4 * MACHINE_CYCLES);
      if (run_start_segment == run_segment) begin
        delay = run_start_cycle - release_cycle;
        started++;
        $display("bench: run bit write at offset %0d%s: R0 %0d edges after the reset", offset, mode, delay);
        if (earliest < 0 || delay < earliest) begin
          earliest = delay;
        end
      end
      stop_engine();
    end
    if (started == 0) begin
      fail($sformatf("no run bit write%s was carried out after the core reset", mode));
    end
  endtask

  // R4: host reset alone, halted in every cycle of each kind, then while running against the model.
  task automatic test_host_reset();
    int duration;
    set_watchdog(30000.0);
    prepare_case(case_name, -1, -1);
    register_value = '0;
    host_write(ADDRESS_R_S, case_register(ADDRESS_R_S) ^ 32'h1);
    register_value = case_register(ADDRESS_R_S) ^ 32'h1;
    reset_sweep(RESET_HOST, KIND_MEMORY_WRITE, KIND_REGISTER_READ, 1'b0);
    check_known_memory("after the host reset sweeps");

    // Restore the case and run it through host resets that must leave the engine running.
    write_memory_image(1'b0);
    write_case_registers();
    register_value = case_register(ADDRESS_R_S);
    start_engine();
    engine_running = 1'b1;
    wait_running();
    measure_transfer(KIND_REGISTER_READ, duration);
    $display("bench: host reset sweep while running, transfers of %0d core cycles", duration);
    for (int offset = -1; offset <= duration + 2; offset++) begin
      sweep_iteration(KIND_REGISTER_READ, RESET_HOST, offset, 1'b0);
      sweep_iteration(KIND_CONTROL_WRITE, RESET_HOST, offset, 1'b0);
    end
    wait_streams(case_name);
    stop_engine();
    engine_running = 1'b0;
    compare_enable = 1'b0;
  endtask

  // Both resets together and each alone at their minimum lengths, from a random state.
  task automatic test_both_resets();
    logic [31:0] value;
    set_watchdog(40000.0);

    // reset at minimum lengths from power-up
    wait_core(random_range(0, 5));
    #(random_range(1, 12));
    pulse_both_resets(core_reset_minimum(), host_reset_minimum());
    wait_core(4);
    check_outputs_zero("after minimum resets");
    check_register_reset_values("after minimum resets");

    // random state: constants, memory words, plant and gates, engine running
    timing_check_enable = 1'b0;
    for (int index = 0; index < 16; index++) begin
      address_pool[index] = 12'(random_range(1, MEMORY_WORDS - 1));
      host_write(address_pool[index], random_word());
    end
    host_write(12'h000, random_word());
    for (logic [11:0] address = ADDRESS_SET_SELECT; address <= ADDRESS_GRID_SHIFT; address++) begin
      host_write(address, random_word());
    end
    register_value = '0;
    host_write(ADDRESS_R_S, random_constant(0));
    host_read(ADDRESS_R_S, register_value);
    plant_angle = random_word()[15:0];
    plant_speed = random_word()[23:0];
    plant_vdc = random_word()[15:0];
    gate_noise = 1'b1;
    gate_noise_end = 64'h7FFF_FFFF_FFFF_FFFF;

    for (int reset_kind = RESET_CORE; reset_kind <= RESET_BOTH; reset_kind++) begin
      int duration;
      for (int kind = KIND_MEMORY_WRITE; kind <= KIND_REGISTER_READ; kind++) begin
        if (engine_running) begin
          stop_engine();
          engine_running = 1'b0;
        end
        measure_transfer(kind, duration);
        $display("bench: %s from a random state over a %s of %0d core cycles", reset_text(reset_kind),
                 kind_text(kind), duration);
        for (int offset = -1; offset <= duration + 2; offset++) begin
          if (!engine_running && random_word()[1:0] == 2'b00) begin
            start_engine();
            engine_running = 1'b1;
          end else if (engine_running && random_word()[1:0] == 2'b00) begin
            stop_engine();
            engine_running = 1'b0;
          end
          sweep_iteration(kind, reset_kind, offset, 1'b1);
        end
      end
    end
    if (engine_running) begin
      stop_engine();
      engine_running = 1'b0;
    end
    gate_noise = 1'b0;
    check_known_memory("after the reset sweeps from a random state");

    // minimum resets together, then a run against the model
    timing_check_enable = 1'b1;
    pulse_both_resets(core_reset_minimum(), host_reset_minimum());
    wait_core(4);
    check_register_reset_values("after minimum resets from a random state");
    run_case(case_name, phase_limit, -1);
  endtask

  // Memory and RW* accesses while running are refused.
  task automatic test_refused();
    logic [11:0] addresses [0:13];
    logic [31:0] value;
    logic [31:0] data;
    bit acknowledged;
    set_watchdog(20000.0);
    addresses[0] = 12'h000;
    addresses[1] = 12'h1FF;
    addresses[2] = 12'h200;
    addresses[3] = 12'h3FF;
    addresses[4] = 12'h400;
    addresses[5] = 12'h5FF;
    addresses[6] = 12'h600;
    addresses[7] = 12'h7FF;
    addresses[8] = 12'h800;
    addresses[9] = 12'h8FF;
    addresses[10] = 12'h900;
    addresses[11] = 12'h9FF;
    addresses[12] = 12'(random_range(1, 12'h7FF));
    addresses[13] = 12'(random_range(12'h900, 12'h9FF));
    prepare_case(case_name, -1, -1);
    start_engine();
    engine_running = 1'b1;
    wait_running();
    expect_read(ADDRESS_FLAGS, 32'h0, "FLAGS before refused accesses");

    // memory accesses while running
    $display("bench: memory accesses while running");
    for (int index = 0; index < 14; index++) begin
      host_transfer(1'b1, addresses[index], ~memory_image[addresses[index]], value, acknowledged);
      if (!acknowledged) begin
        fail("refused write was not acknowledged");
      end
      expect_flags(32'h1, 32'h1, "after a refused memory write");
      host_write(ADDRESS_FLAGS, 32'h1);
      expect_flags(32'h1, 32'h0, "after clearing refused");
      expect_read(addresses[index], 32'h0, "refused memory read");
      expect_flags(32'h1, 32'h1, "after a refused memory read");
      host_write(ADDRESS_FLAGS, 32'h1);
    end

    // RW* registers: reads allowed, writes refused
    $display("bench: RW* registers while running");
    for (logic [11:0] address = ADDRESS_SET_SELECT; address <= ADDRESS_GRID_SHIFT; address++) begin
      expect_read(address, case_register(address), "RW* read while running");
      expect_flags(32'h1, 32'h0, "after a RW* read while running");
      data = random_word();
      host_transfer(1'b1, address, data, value, acknowledged);
      if (!acknowledged) begin
        fail("refused register write was not acknowledged");
      end
      expect_read(address, case_register(address), "RW* after a refused write");
      expect_flags(32'h1, 32'h1, "after a refused RW* write");

      // RW1C: zeros and other bits leave refused set
      host_write(ADDRESS_FLAGS, 32'h0);
      expect_flags(32'h1, 32'h1, "after writing 0 to FLAGS");
      host_write(ADDRESS_FLAGS, 32'hFFFF_FFFE);
      expect_flags(32'h1, 32'h1, "after writing 1 to the other FLAGS bits");
      host_write(ADDRESS_FLAGS, 32'h1);
      expect_flags(32'h1, 32'h0, "after clearing refused");
    end

    // unmapped addresses
    for (int index = 0; index < 6; index++) begin
      logic [11:0] address;
      address = (index == 0) ? 12'hA0A : (index == 1) ? 12'hA0F : (index == 2) ? 12'hA15 : (index == 3) ? 12'hA3F
                : (index == 4) ? 12'hFFF : 12'(random_range(12'hA40, 12'hFFE));
      host_write(address, random_word());
      expect_read(address, 32'h0, "unmapped address");
    end

    wait_streams(case_name);
    stop_engine();
    engine_running = 1'b0;
    compare_enable = 1'b0;

    // nothing changed, and halted accesses are not refused
    host_write(ADDRESS_FLAGS, 32'h7F);
    for (int index = 0; index < 14; index++) begin
      if (memory_known[addresses[index]]) begin
        expect_read(addresses[index], memory_content[addresses[index]], "memory after refused writes");
      end
    end
    expect_flags(32'h1, 32'h0, "after memory reads while halted");
    data = random_word();
    host_write(addresses[12], data);
    expect_read(addresses[12], data, "memory write while halted");
    host_write(addresses[12], memory_image[addresses[12]]);
    expect_flags(32'h1, 32'h0, "after memory writes while halted");
    for (logic [11:0] address = ADDRESS_SET_SELECT; address <= ADDRESS_GRID_SHIFT; address++) begin
      expect_read(address, case_register(address), "RW* after the run");
    end

    // read-only registers ignore writes
    host_read(ADDRESS_SWITCH_COUNT, value);
    host_write(ADDRESS_SWITCH_COUNT, ~value);
    expect_read(ADDRESS_SWITCH_COUNT, value, "SWITCH_COUNT after a write");
    host_write(ADDRESS_STATUS, 32'h0);
    expect_read(ADDRESS_STATUS, 32'h2, "STATUS after a write");

    // A memory write just after the run bit is cleared is refused exactly when the engine had not halted yet.
    $display("bench: memory writes racing the halt");
    for (int index = 0; index < 4; index++) begin
      logic [31:0] flags;
      start_engine();
      wait_running();
      wait_core(random_range(0, 60));
      run_segment++;
      host_write(ADDRESS_CONTROL, 32'h0);
      data = random_word();
      host_transfer(1'b1, addresses[index + 1], data, value, acknowledged);
      stop_engine();
      host_read(ADDRESS_FLAGS, flags);
      host_read(addresses[index + 1], value);
      if (flags[0] && value !== memory_image[addresses[index + 1]]) begin
        fail("a memory write flagged as refused changed the memory");
      end
      if (!flags[0] && value !== data) begin
        fail("a memory write was neither refused nor carried out");
      end
      if (flags[0]) begin
        $display("bench: halt race %0d: write refused", index);
      end else begin
        $display("bench: halt race %0d: write carried out", index);
      end
      host_write(ADDRESS_FLAGS, 32'h7F);
      host_write(addresses[index + 1], memory_image[addresses[index + 1]]);
    end
  endtask

  task automatic expect_flags(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    host_read(ADDRESS_FLAGS, value);
    if ((value & mask) !== expected) begin
      fail($sformatf("FLAGS %s: 0x%02h, expected 0x%02h under mask 0x%02h", what, value, expected, mask));
    end
    if (value[31:7] !== '0) begin
      fail($sformatf("FLAGS %s: unused bits set (0x%08h)", what, value));
    end
  endtask

  // Mark up to a number of steps in a range whose word has dead time on a leg.
  function automatic int mark_shoot_through(input int first, input int last, input int leg, input int limit);
    int marked;
    marked = 0;
    for (int step = first; step < last && step < case_gate_count && marked < limit; step++) begin
      if (dead_time_leg(gate_words[step], leg)) begin
        gate_mode[step] = GATE_SHOOT_A + leg;
        marked++;
      end
    end
    return marked;
  endfunction

  function automatic int mark_underrun(input int first, input int last, input int limit);
    int marked;
    marked = 0;
    for (int step = first; step < last && marked < limit; step++) begin
      if (hold_word(step)) begin
        gate_mode[step] = GATE_OMIT;
        marked++;
      end
    end
    return marked;
  endfunction

  // Poll STATUS from the first torque output until the first live switch step has come out. A read made wholly
  // inside the hold reads held, and one raised after the first phase output reads it clear.
  task automatic check_held_status();
    logic [31:0] status;
    longint live_edge;
    int held_reads;
    int live_reads;
    held_reads = 0;
    live_reads = 0;
    live_edge = run_start_cycle + first_live_edge(FIRST_COMMIT_STEP);
    $display("bench: polling STATUS.held until the first live switch step (edge %0d)", live_edge);
    while (live_reads == 0) begin
      read_status(status);
      if (request_cycle > run_start_cycle && acknowledge_cycle < live_edge) begin
        held_reads++;
        if (status[2:0] !== 3'b101) begin
          fail($sformatf("STATUS reads 0x%02h during the switch-step hold, expected running and held", status));
        end
      end else if (phase_index > 0 && request_cycle > phase_cycles[0]) begin
        live_reads++;
        if (status[2:0] !== 3'b001) begin
          fail($sformatf("STATUS reads 0x%02h after the first live switch step, expected running only", status));
        end
      end
      if (core_cycle > live_edge + 40 * MACHINE_CYCLES) begin
        fail("no live switch step came out while STATUS was polled");
        break;
      end
    end
    $display("bench: STATUS.held read %0d times during the hold and clear after it", held_reads);
    if (held_reads == 0) begin
      fail("no STATUS read fell inside the switch-step hold");
    end
  endtask

  // Underrun, overrun and shoot-through, with outputs that must still match the model.
  task automatic test_gates();
    int marked;
    int underruns;
    set_watchdog(30000.0);
    prepare_case(case_name, 640, -1);

    // gate words while the switch steps are held are ignored
    start_engine();
    engine_running = 1'b1;
    gate_noise = 1'b1;
    gate_noise_end = 64'h7FFF_FFFF_FFFF_FFFF;
    while (!timing_enable) begin
      @(negedge core_clk);
    end
    // Noise runs to the end of the window of the second live step, since the first two live steps ignore theirs.
    gate_noise_end = run_start_cycle + first_live_edge(FIRST_COMMIT_STEP) + 5;
    $display("bench: random gate words while the switch steps are held and in the first two windows, up to edge %0d",
             gate_noise_end);

    // plan the injections ahead of the steps
    for (int leg = 0; leg < 3; leg++) begin
      marked = mark_shoot_through(120 + 100 * leg, 170 + 100 * leg, leg, 8);
      $display("bench: %0d shoot-through words on leg %0d from step %0d", marked, leg, 120 + 100 * leg);
      if (marked == 0) begin
        fail($sformatf("the workload has no dead-time word on leg %0d to turn into shoot-through", leg));
      end
    end
    for (int step = 420; step < 440; step += 4) begin
      gate_mode[step] = GATE_EXTRA;
    end
    underruns = mark_underrun(500, 560, 8);
    $display("bench: %0d omitted hold words from step 500", underruns);
    if (underruns == 0) begin
      fail("the workload has no hold word to leave out for the underrun check");
    end

    // STATUS.held through the hold, then the plant inputs wiggled between their sample edges
    check_held_status();
    plant_noise = 1'b1;

    wait_phase_index(100);
    expect_flags(32'h7F, 32'h0, "before any gate fault");
    for (int leg = 0; leg < 3; leg++) begin
      wait_phase_index(180 + 100 * leg);
      expect_flags(32'h3F, 32'h1 << (FLAG_SHOOT_A + leg), $sformatf("after shoot-through on leg %0d", leg));
      host_write(ADDRESS_FLAGS, GATE_FLAGS);
      expect_flags(32'h3F, 32'h0, "after clearing shoot-through");
    end
    wait_phase_index(450);
    expect_flags(32'h3F, 32'h1 << FLAG_OVERRUN, "after overrun");
    host_write(ADDRESS_FLAGS, GATE_FLAGS);
    expect_flags(32'h3F, 32'h0, "after clearing overrun");
    wait_phase_index(570);
    expect_flags(32'h3F, 32'h1 << FLAG_UNDERRUN, "after underrun");
    host_write(ADDRESS_FLAGS, GATE_FLAGS);
    wait_streams("workload with gate faults");
    plant_noise = 1'b0;
    set_plant_inputs();
    $display("bench: plant angle and speed changed in %0d cycles between their sample edges", plant_noise_cycles);
    if (plant_noise_cycles == 0) begin
      fail("the plant inputs never changed between their sample edges");
    end
    stop_engine();
    engine_running = 1'b0;
    gate_noise = 1'b0;
    compare_enable = 1'b0;
  endtask

  // R2: the current moves by the same amount on every switch step, across machine-step boundaries.
  task automatic test_constant_voltage();
    int first;
    int delta;
    int delta_last;
    int sum;
    real boundary_sum [0:2];
    real other_sum [0:2];
    int boundary_steps;
    int other_steps;
    real largest_mean;
    set_watchdog(20000.0);
    run_case(case_name, -1, -1);
    first = 4;
    largest_mean = 0.0;
    boundary_steps = 0;
    other_steps = 0;
    for (int phase = 0; phase < 3; phase++) begin
      boundary_sum[phase] = 0.0;
      other_sum[phase] = 0.0;
    end
    if (phase_count < first + 40) begin
      fail("constant_voltage case is too short for the step check");
    end
    for (int step = first + 1; step < phase_count; step++) begin
      bit boundary;
      boundary = ((phase_cycles[step] - PHASE_LATENCY - run_start_cycle) % MACHINE_CYCLES) < SWITCH_CYCLES;
      if (boundary) begin
        boundary_steps++;
      end else begin
        other_steps++;
      end
      sum = 0;
      for (int phase = 0; phase < 3; phase++) begin
        delta = int'($signed(phase_current_seen[step][16 * phase +: 16]))
                - int'($signed(phase_current_seen[step - 1][16 * phase +: 16]));
        delta_last = int'($signed(phase_current_seen[step - 1][16 * phase +: 16]))
                     - int'($signed(phase_current_seen[step - 2][16 * phase +: 16]));
        sum += int'($signed(phase_current_seen[step][16 * phase +: 16]));
        if (step > first + 1 && (delta - delta_last > 1 || delta_last - delta > 1)) begin
          fail($sformatf("phase %0d: current step changed from %0d to %0d LSB at switch step %0d%s", phase,
                         delta_last, delta, step, boundary ? " (machine-step boundary)" : ""));
        end
        if (boundary) begin
          boundary_sum[phase] += delta;
        end else begin
          other_sum[phase] += delta;
        end
      end
      if (sum > 3 || sum < -3) begin
        fail($sformatf("phase currents sum to %0d LSB at switch step %0d", sum, step));
      end
    end
    if (boundary_steps == 0 || other_steps == 0) begin
      fail("no machine-step boundary in the constant_voltage run");
    end else begin
      for (int phase = 0; phase < 3; phase++) begin
        real boundary_mean;
        real other_mean;
        boundary_mean = boundary_sum[phase] / boundary_steps;
        other_mean = other_sum[phase] / other_steps;
        $display("bench: phase %0d current step %0.3f LSB at machine-step boundaries, %0.3f elsewhere", phase,
                 boundary_mean, other_mean);
        if (boundary_mean - other_mean > 0.5 || other_mean - boundary_mean > 0.5) begin
          fail($sformatf("phase %0d: the current step differs at machine-step boundaries", phase));
        end
        if (other_mean > largest_mean) begin
          largest_mean = other_mean;
        end
        if (-other_mean > largest_mean) begin
          largest_mean = -other_mean;
        end
      end
    end
    if (largest_mean < 1.0) begin
      fail("the current hardly moves in the constant_voltage case, so the step check shows nothing");
    end
  endtask

  // R5 and R7: saturated operating point and an inductance step, then a Newton step moved by one leg alone.
  task automatic test_saturated();
    set_watchdog(20000.0);
    run_case("saturated", -1, -1);
    expect_flags(32'h7F, 32'h0, "after the saturated start, whose seeds all come before the first commit");

    run_segments("inductance_step", 0);

    // A Newton step of leg b alone, 0.5% from one, leaves the commits going.
    run_segments("leg_settle", 0);
  endtask

  task automatic test_grid_edges();
    set_watchdog(20000.0);
    run_case("grid_edges", -1, -1);
    run_case("full_scale", -1, -1);
  endtask

  // A leg resistance switched in while halted under a large current drives the solver voltages to sat24, and a
  // full-scale back-EMF takes vth - e below the low limit of the saturated neutral.
  task automatic test_leg_break();
    set_watchdog(20000.0);
    run_segments("leg_break", 0);
    run_segments("back_emf_limit", 0);
  endtask

  // Halt the engine and check that it stops at a common boundary.
  task automatic halt_and_check(input string what);
    logic [31:0] status;
    longint read_request [0:63];
    longint read_acknowledge [0:63];
    bit read_halted [0:63];
    longint write_request;
    longint write_acknowledge;
    longint halt_cycle;
    int reads;
    run_segment++;
    host_write(ADDRESS_CONTROL, 32'h0);
    write_request = request_cycle;
    write_acknowledge = acknowledge_cycle;
    reads = 0;
    forever begin
      read_status(status);
      read_request[reads] = request_cycle;
      read_acknowledge[reads] = acknowledge_cycle;
      read_halted[reads] = status[1];
      reads++;
      if (status[1] === 1'b1 || reads == 64) begin
        break;
      end
    end
    if (!read_halted[reads - 1]) begin
      fail({what, ": STATUS.halted never rose"});
      return;
    end
    engine_running = 1'b0;
    wait_core(4 * MACHINE_CYCLES);

    // the halt edge registered the last torque, and the last switch step came out two cycles later
    halt_cycle = torque_cycle_last;
    if (phase_cycle_last - torque_cycle_last != 2) begin
      fail($sformatf("%s: last phase output at edge %0d, last torque at edge %0d: not a common boundary", what,
                     phase_cycle_last, torque_cycle_last));
    end
    if (halt_cycle < write_request || halt_cycle > write_acknowledge + 72 + 4) begin
      fail($sformatf("%s: halt at edge %0d, run bit cleared between edges %0d and %0d", what, halt_cycle,
                     write_request, write_acknowledge));
    end
    for (int index = 0; index < reads; index++) begin
      if (read_halted[index] && read_acknowledge[index] <= halt_cycle) begin
        fail($sformatf("%s: STATUS.halted read before the halt edge %0d", what, halt_cycle));
      end
      if (!read_halted[index] && read_request[index] > halt_cycle) begin
        fail($sformatf("%s: STATUS.running read after the halt edge %0d", what, halt_cycle));
      end
    end
    expect_read(ADDRESS_MACHINE_COUNT, torque_index + 1, {what, ": MACHINE_COUNT"});
    expect_read(ADDRESS_SWITCH_COUNT, phase_index, {what, ": SWITCH_COUNT"});
    $display("bench: %s: halted at edge %0d, %0d cycles after the run bit write was raised, after %0d switch and %0d machine steps",
             what, halt_cycle, halt_cycle - write_request, phase_index, torque_index);
  endtask

  // R6, R7: halts at random cycles and at the listed one, host access to the conductance sets, resume.
  task automatic test_resume();
    int steps_before;
    int gaps;
    set_watchdog(20000.0);
    run_segments("resume", 2);

    // Clear the run bit and set it again at once: the run goes on, or halts and resumes, with the same streams.
    prepare_case("resume", -1, -1);
    start_engine();
    engine_running = 1'b1;
    wait_phase_index(phase_count / 2);
    steps_before = phase_index;
    run_segment++;
    host_write(ADDRESS_CONTROL, 32'h0);
    $display("bench: run bit cleared by a write raised at edge %0d, acknowledged at %0d", request_cycle,
             acknowledge_cycle);
    run_segment++;
    host_write(ADDRESS_CONTROL, 32'h1);
    $display("bench: run bit set by a write raised at edge %0d, acknowledged at %0d", request_cycle, acknowledge_cycle);
    wait_streams("resume with a cancelled halt");
    gaps = 0;
    for (int step = steps_before + 1; step < phase_count; step++) begin
      if (phase_cycles[step] - phase_cycles[step - 1] != SWITCH_CYCLES) begin
        gaps++;
      end
    end
    if (gaps == 0) begin
      $display("bench: run bit cleared and set again: halt cancelled");
    end else begin
      $display("bench: run bit cleared and set again: halted and resumed");
    end

    stop_engine();
    engine_running = 1'b0;
    compare_enable = 1'b0;
  endtask

  // Halts listed in segments.hex: machine steps, phase outputs and torque outputs at each halt.
  logic [31:0] segment_words [0:63];

  task automatic load_segment_memories(input string name, input int segment);
    string suffix;
    string files [0:5];
    int bases [0:5];
    int sizes [0:5];
    int found;
    files[0] = "mem_map_current_even";
    files[1] = "mem_map_current_odd";
    files[2] = "mem_map_inductance_even";
    files[3] = "mem_map_inductance_odd";
    files[4] = "mem_sine_table";
    files[5] = "mem_switch_sets";
    bases[0] = 12'h000;
    bases[1] = 12'h200;
    bases[2] = 12'h400;
    bases[3] = 12'h600;
    bases[4] = 12'h800;
    bases[5] = 12'h900;
    sizes[0] = 512;
    sizes[1] = 512;
    sizes[2] = 512;
    sizes[3] = 512;
    sizes[4] = 256;
    sizes[5] = 256;
    suffix = $sformatf(".seg%0d.hex", segment);
    found = 0;
    for (int index = 0; index < 6; index++) begin
      string path;
      path = {"tests/cases/", name, "/", files[index], suffix};
      if (file_exists(path)) begin
        $readmemh(path, memory_image, bases[index], bases[index] + sizes[index] - 1);
        found++;
      end
    end
    if (found > 0) begin
      $display("bench: segment %0d of %s: %0d memory images changed while halted", segment, name, found);
      write_memory_image(1'b0);
    end
  endtask

  // Run a case with its halts. Random halts can be added, which the pause semantics make invisible.
  task automatic run_segments(input string name, input int random_halts);
    int segments;
    int random_done;
    segments = 0;
    prepare_case(name, -1, -1);
    for (int index = 0; index < 64; index++) begin
      segment_words[index] = 32'hFFFF_FFFF;
    end
    if (!file_exists({"tests/cases/", name, "/segments.hex"})) begin
      fail($sformatf("case %s has no segments.hex", name));
      return;
    end
    $readmemh({"tests/cases/", name, "/segments.hex"}, segment_words);
    while (segments < 20 && segment_words[3 * segments] != 32'hFFFF_FFFF) begin
      segments++;
    end
    $display("bench: case %s has %0d halts", name, segments);
    start_engine();
    engine_running = 1'b1;
    random_done = 0;
    for (int segment = 0; segment < segments; segment++) begin
      int machine_steps;
      machine_steps = int'(segment_words[3 * segment]);

      // random halt ahead of the listed one
      if (random_done < random_halts && machine_steps > 40) begin
        wait_phase_index(random_range(int'(segment_words[3 * segment + 1]) / 4, int'(segment_words[3 * segment + 1]) / 2));
        wait_core(random_range(0, 40));
        halt_and_check($sformatf("random halt %0d", random_done));
        resume_after_halt(1'b1);
        random_done++;
      end

      // Clear the run bit in the first cycles of the last machine step, so that the halt ends that step.
      while (torque_index < machine_steps - 2) begin
        @(negedge core_clk);
      end
      halt_and_check($sformatf("halt %0d", segment));
      if (torque_index != int'(segment_words[3 * segment + 2]) || phase_index != int'(segment_words[3 * segment + 1]))
      begin
        fail($sformatf("halt %0d: %0d phase and %0d torque outputs, the model has %0d and %0d", segment, phase_index,
                       torque_index, segment_words[3 * segment + 1], segment_words[3 * segment + 2]));
      end
      expect_read(ADDRESS_MACHINE_COUNT, machine_steps, "MACHINE_COUNT at the listed halt");
      load_segment_memories(name, segment + 1);
      resume_after_halt(1'b0);
    end
    while (random_done < random_halts) begin
      wait_phase_index(phase_index + random_range(20, 40));
      if (phase_index + 40 > phase_count) begin
        break;
      end
      wait_core(random_range(0, 40));
      halt_and_check($sformatf("random halt %0d", random_done));
      resume_after_halt(1'b1);
      random_done++;
    end
    wait_streams(name);
    stop_engine();
    engine_running = 1'b0;
    compare_enable = 1'b0;
  endtask

  // While halted: random gate words, the conductance sets read and partly rewritten, then run again.
  task automatic resume_after_halt(input bit touch_sets);
    logic [31:0] value;
    logic [4:0] set_select;
    set_select = case_register(ADDRESS_SET_SELECT);
    gate_noise = 1'b1;
    gate_noise_end = 64'h7FFF_FFFF_FFFF_FFFF;
    if (touch_sets) begin
      for (int address = 12'h900; address < 12'hA00; address++) begin
        host_read(address[11:0], value);
        if (memory_known[address] && value !== memory_content[address]) begin
          fail($sformatf("conductance word 0x%03h reads 0x%08h while halted, expected 0x%08h", address, value,
                         memory_content[address]));
        end
      end
      for (int word = 0; word < 6; word++) begin
        host_write(12'h900 + 8 * set_select + word, memory_image[12'h900 + 8 * set_select + word]);
      end
      for (int set = 0; set < 32; set++) begin
        host_write(12'h906 + 8 * set, random_word());
        host_write(12'h907 + 8 * set, random_word());
      end
    end
    wait_core(random_range(0, 100));
    gate_noise = 1'b0;
    start_engine();
    engine_running = 1'b1;
  endtask

  // Machine and settle properties

  // time base of the machine constants and vectors
  localparam real STEP_SECONDS = 102.56e-9;
  localparam real CYCLE_SECONDS = STEP_SECONDS / SWITCH_CYCLES;
  localparam real PI = 3.141592653589793;
  localparam real DEGREES = 180.0 / PI;
  localparam int ANGLE_STEPS = 65536;

  // gate words of the cases
  localparam logic [5:0] VECTOR_ZERO = 6'b101010;
  localparam logic [5:0] VECTOR_BUILD = 6'b011010;
  localparam int PLAN_FIRST_STEP = 3;
  localparam int BUILD_STEPS = 150;
  localparam int SHORT_STEPS = 750;
  localparam int SETTLE_STEPS_BEFORE_HALT = 12;

  // stator_current
  localparam int STATOR_SPEED = 160850;
  // A shorted machine without magnet, saliency or resistance keeps its stator current where it is, and 1 degree is
  // about four times the port rounding of the 4 A vector.
  localparam real STATOR_TURN_LIMIT_DEGREES = 1.0;
  // Below this the vector angle is rounding, so the case did not build its current.
  localparam real STATOR_CURRENT_MINIMUM = 2.0;

  // saliency
  localparam int SALIENCY_STEPS = 188;
  // The network must carry the maps' own d and q inductances, and 6% leaves room for the sine table and port
  // rounding on currents of 3 to 5 A.
  localparam real SALIENCY_LIMIT = 0.06;

  // high_speed
  localparam int REFERENCE_SPEED = 128000;
  localparam int HIGH_SPEED = 896000;
  localparam int TURN_RUN_CYCLES = 4000;
  // A shorted machine's flux stands still in the stator, so in the rotor frame it turns by minus the rotor's turn,
  // and 1 degree is under three machine steps at 14,000 rad/s.
  localparam real FLUX_TURN_LIMIT_DEGREES = 1.0;

  // settle_commit
  localparam int RAMP_STEPS = 20;
  localparam int TOP_RATE = 12;
  localparam int WATCH_STEPS = 200;
  // The companion set is due in every machine step, so no read of SETTLE may find it withheld.
  localparam int SETTLE_NONZERO_LIMIT = 0;
  // A seed and its eight Newton steps give the first commit near machine step 10 to 13, and 16 leaves the pipeline
  // of parts B1 and B2 on top.
  localparam int FIRST_LIVE_LIMIT_STEPS = 16;
  localparam int START_WAIT_STEPS = 200;

  // neutral_sum
  localparam logic [5:0] VECTOR_A_LOW = 6'b010110;
  localparam logic [5:0] VECTOR_A_HIGH = 6'b101001;
  localparam logic [5:0] VECTOR_ALL_HIGH = 6'b010101;
  localparam int STEP_LEAD_STEPS = 20;
  localparam int STEP_TURN_FLUX = 2048;
  localparam int STEP_CROSSINGS = 5;
  localparam int STEP_SWING_CYCLES = 4000;
  localparam int STEP_CHECKED_MINIMUM = 200;
  localparam int TURNING_RATE = 11;
  localparam int TURNING_BUILD_STEPS = 24;
  localparam int TURNING_RUN_STEPS = 1;
  localparam int TURNING_CYCLES = 9000;
  localparam int TURNING_CHECKED_MINIMUM = 1000;
  // A seed reaches the sets committed in the next two to four machine steps.
  localparam int RESEED_REACH_STEPS = 5;
  // The phases meet at an isolated neutral, so their currents sum to zero. Truncating three phases to the port
  // costs at most 3 LSB of the sum, and the rounding of the neutral weights less than 1 LSB.
  localparam int NEUTRAL_SUM_LIMIT = 8;
  // A case that stays below 2 A drives too little through the neutral to show a wrong weight.
  localparam real NEUTRAL_CURRENT_MINIMUM = 2.0;
  localparam int NEUTRAL_REPORTED = 4;

  // high_saliency
  localparam int HIGH_SALIENCY_CYCLES = 1500;
  // The network must carry the maps' own d and q inductances at any saliency. 5% leaves room for the sine
  // table and the port rounding, which take under 3% at L_q = 2 L_d.
  localparam real HIGH_SALIENCY_LIMIT = 0.05;
  // Below 2 A the port rounding is a large part of the current, so such a round is reported and not judged.
  localparam real HIGH_SALIENCY_CURRENT_MINIMUM = 2.0;
  localparam int HIGH_SALIENCY_ROUNDS_MINIMUM = 4;

  // leg_resistance and stator_resistance
  localparam int PROGRESS_CYCLES = 20000;
  localparam int LEG_BUILD_STEPS = 750;
  localparam int LEG_DECAY_CYCLES = 39000;
  // A leg resistance in series with the machine's inductance takes current and flux down alike, by about 0.2% in
  // 0.5 ms. Both limits stay below that decay, so a leg resistance that acts not at all fails too. 0.12% covers the
  // port rounding of a 20 A vector at both ends, and 0.05% the flux state's rounding of the leg drop.
  localparam real LEG_CURRENT_LIMIT = 0.0012;
  localparam real LEG_FLUX_LIMIT = 0.0005;
  // Below 10 A the port rounding approaches the limit.
  localparam real LEG_CURRENT_MINIMUM = 10.0;
  localparam int STATOR_BUILD_STEPS = 188;
  localparam int STATOR_DECAY_CYCLES = 156000;
  // R_S takes each axis down on its own with L / R_S, whatever the sign of its flux. 1% covers the port rounding
  // of a 3.6 A axis at both ends, and 0.3% the rounding of R_S i in the back-EMF over 2 ms.
  localparam real STATOR_CURRENT_LIMIT = 0.01;
  localparam real STATOR_FLUX_LIMIT = 0.003;
  // Below 1 A the port rounding is a large part of an axis, so such an axis is reported and not judged.
  localparam real STATOR_AXIS_MINIMUM = 1.0;
  localparam int STATOR_AXES_MINIMUM = 2;

  // injection_drift
  localparam int DRIFT_RUN_CYCLES = 100000;
  localparam int DRIFT_VECTOR_STEPS = 9;
  localparam int DRIFT_SETTLE_MACHINE_STEPS = 12;
  localparam int DRIFT_TAKES = 3;
  // Truncating each phase to the 2^-6 A port moves the rotor-frame current vector by at most 2/3 LSB. The flux
  // state is read at 1 V.T, under 0.01 LSB of current through the map's conductance word. The rounding of the
  // star's weights and of the sine table on the flux's swing of at most 0.25 A takes about 0.1 LSB, and the
  // injection's carried remainder 1/64 LSB. So one comparison stays within 1 LSB, and 2 LSB (31 mA) is the limit.
  // Between two comparisons the port truncation can differ by 4/3 LSB, the rest by 0.2 LSB, which 2 LSB covers too.
  localparam real DRIFT_LIMIT = 2.0 / 64.0;
  localparam real DRIFT_GROWTH_LIMIT = 2.0 / 64.0;

  // Gate plan: from each listed step on, one word a switch step with the listed levels and no edges
  localparam int PLAN_LEVELS = 6;
  bit plan_enable = 1'b0;
  int plan_count = 0;
  int plan_first [0:15];
  logic [5:0] plan_level [0:15][0:PLAN_LEVELS-1];
  int plan_length [0:15];
  int plan_run [0:15];

  task automatic clear_gate_plan();
    plan_enable = 1'b0;
    plan_count = 0;
  endtask

  task automatic add_gate_plan(input int first, input logic [5:0] level);
    if (plan_count >= 16) begin
      fail("the gate plan is full");
      return;
    end
    plan_first[plan_count] = first;
    plan_level[plan_count][0] = level;
    plan_length[plan_count] = 1;
    plan_run[plan_count] = 1;
    plan_count++;
  endtask

  // From a step on, two levels in turn, each for a run of switch steps
  task automatic add_gate_pair(input int first, input logic [5:0] level, input logic [5:0] other, input int run);
    add_gate_plan(first, level);
    plan_level[plan_count - 1][1] = other;
    plan_length[plan_count - 1] = 2;
    plan_run[plan_count - 1] = run;
  endtask

  // From a step on, six levels in turn, each for a run of switch steps
  task automatic add_gate_cycle(input int first, input logic [5:0] levels [0:PLAN_LEVELS-1], input int run);
    add_gate_plan(first, levels[0]);
    for (int index = 1; index < PLAN_LEVELS; index++) begin
      plan_level[plan_count - 1][index] = levels[index];
    end
    plan_length[plan_count - 1] = PLAN_LEVELS;
    plan_run[plan_count - 1] = run;
  endtask

  function automatic logic [5:0] planned_level(input int step);
    logic [5:0] level;
    level = '0;
    for (int index = 0; index < plan_count; index++) begin
      if (plan_first[index] <= step) begin
        level = plan_level[index][(step - plan_first[index]) / plan_run[index] % plan_length[index]];
      end
    end
    return level;
  endfunction

  // Drive the word of step s + 3 at its edge c0 - 7, which is seven edges after the output of step s.
  task automatic schedule_planned_gate(input int step);
    if (!plan_enable || compare_enable) begin
      return;
    end
    gate_schedule[(core_cycle + 6) % 64] = {1'b1, planned_level(step + 3), 6'b0, 42'b0};
  endtask

  // Rotor: the angle advances by a fixed rate in every core cycle
  bit plant_turning = 1'b0;
  real plant_position = 0.0;
  real plant_rate = 0.0;

  always @(posedge core_clk) begin
    #(DRIVE_DELAY_NS);
    if (plant_turning) begin
      plant_position = plant_position + plant_rate;
      if (plant_position >= real'(ANGLE_STEPS)) begin
        plant_position = plant_position - real'(ANGLE_STEPS);
      end
      plant_angle = 16'(longint'($floor(plant_position)));
    end
  end

  function automatic real speed_radians(input int speed);
    return real'(speed) / 64.0;
  endfunction

  function automatic real speed_rate(input int speed);
    return speed_radians(speed) * CYCLE_SECONDS * real'(ANGLE_STEPS) / (2.0 * PI);
  endfunction

  function automatic int rate_speed(input int rate);
    return int'(real'(rate) * 2.0 * PI / real'(ANGLE_STEPS) / CYCLE_SECONDS * 64.0);
  endfunction

  // Turn the rotor on from its present angle, or hold it there at speed 0.
  task automatic set_rotor(input int speed, input real rate);
    plant_turning = 1'b0;
    plant_speed = 24'(speed);
    plant_rate = rate;
    plant_position = real'(plant_angle);
    plant_turning = (rate != 0.0);
  endtask

  // Angle arithmetic
  function automatic real wrap_degrees(input real angle);
    real result;
    result = angle;
    while (result > 180.0) begin
      result = result - 360.0;
    end
    while (result <= -180.0) begin
      result = result + 360.0;
    end
    return result;
  endfunction

  function automatic real angle_radians(input logic [15:0] angle);
    return real'(angle) * 2.0 * PI / real'(ANGLE_STEPS);
  endfunction

  function automatic real phase_amperes(input logic [47:0] value, input int phase);
    return real'($signed(value[16 * phase +: 16])) / 64.0;
  endfunction

  // Clarke transform of phase_current, amplitude invariant, b at +120 degrees
  task automatic stator_vector(input logic [47:0] value, output real alpha, output real beta);
    real a;
    real b;
    real c;
    a = phase_amperes(value, 0);
    b = phase_amperes(value, 1);
    c = phase_amperes(value, 2);
    alpha = (2.0 * a - b - c) / 3.0;
    beta = (b - c) / $sqrt(3.0);
  endtask

  // Park transform at a plant angle
  task automatic rotor_vector(input logic [47:0] value, input logic [15:0] angle, output real d, output real q);
    real alpha;
    real beta;
    real theta;
    stator_vector(value, alpha, beta);
    theta = angle_radians(angle);
    d = alpha * $cos(theta) + beta * $sin(theta);
    q = -alpha * $sin(theta) + beta * $cos(theta);
  endtask

  function automatic real magnitude(input real x, input real y);
    return $sqrt(x * x + y * y);
  endfunction

  task automatic read_signed(input logic [11:0] address, output int value);
    logic [31:0] word;
    host_read(address, word);
    value = $signed(word);
  endtask

  // Inductances of a linear case, from its conductance map word G = T / L at 2^-24 S
  real case_inductance_d = 0.0;
  real case_inductance_q = 0.0;

  task automatic read_case_inductances();
    logic [31:0] word;
    word = memory_image[12'h400];
    if (word[14:0] == 0 || word[30:16] == 0) begin
      fail("the case has no conductance map");
      finish_bench();
    end
    case_inductance_d = STEP_SECONDS * 16777216.0 / real'(word[14:0]);
    case_inductance_q = STEP_SECONDS * 16777216.0 / real'(word[30:16]);
    $display("bench: map inductances L_d %0.3f mH, L_q %0.3f mH", case_inductance_d * 1.0e3,
             case_inductance_q * 1.0e3);
  endtask

  // Flux-state currents of a linear map, i = psi T / (1.5 L)
  task automatic flux_currents(input real inductance_d, input real inductance_q, output real i_d, output real i_q,
                               output int psi_d, output int psi_q);
    read_signed(ADDRESS_PSI_D, psi_d);
    read_signed(ADDRESS_PSI_Q, psi_q);
    i_d = real'(psi_d) * STEP_SECONDS / (1.5 * inductance_d);
    i_q = real'(psi_q) * STEP_SECONDS / (1.5 * inductance_q);
  endtask

  // Load a machine case: memory images, registers and plant state, no streams
  task automatic load_machine_case(input string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
    $display("bench: loading case %s", name);
    if (!file_exists({directory, "regs.hex"}) || !file_exists({directory, "plant.hex"})) begin
      fail($sformatf("case %s has no regs.hex or plant.hex (run make vectors)", name));
      finish_bench();
    end
    read_memory_file(name, "mem_map_current_even.hex", 12'h000, 512);
    read_memory_file(name, "mem_map_current_odd.hex", 12'h200, 512);
    read_memory_file(name, "mem_map_inductance_even.hex", 12'h400, 512);
    read_memory_file(name, "mem_map_inductance_odd.hex", 12'h600, 512);
    read_memory_file(name, "mem_sine_table.hex", 12'h800, 256);
    read_memory_file(name, "mem_switch_sets.hex", 12'h900, 256);
    for (int index = 0; index < 64; index++) begin
      case_registers[index] = 32'h0000_0FFF;
    end
    $readmemh({directory, "regs.hex"}, case_registers);
    case_register_count = 0;
    while (case_register_count < 32 && case_registers[2 * case_register_count] != 32'h0000_0FFF) begin
      case_register_count++;
    end
    $readmemh({directory, "plant.hex"}, case_plant);
    case_gate_count = 0;
  endtask

  // Write every map and sine word and the active set, then the registers, with the engine halted.
  task automatic prepare_machine_case(input string name);
    logic [4:0] set_select;
    compare_enable = 1'b0;
    timing_check_enable = 1'b0;
    clear_gate_plan();
    plant_turning = 1'b0;
    load_machine_case(name);
    set_select = case_register(ADDRESS_SET_SELECT);
    for (int address = 0; address < MEMORY_WORDS; address++) begin
      memory_needed[address] = address < 12'h900 || (address >= 12'h900 + 8 * set_select
                                                     && address < 12'h900 + 8 * set_select + 8);
    end
    write_memory_image(1'b0);
    write_case_registers();
    set_plant_inputs();
    clear_gate_schedule();
    gate_valid = 1'b0;
    gate_level = '0;
    gate_edge = '0;
    gate_stamp = '0;
  endtask

  // Core reset between runs of a case; the memories stay and the constants are written again.
  task automatic restart_machine_case(input real length_ns);
    clear_gate_plan();
    clear_gate_schedule();
    @(posedge core_clk);
    #(2.0);
    pulse_core_reset(length_ns);
    wait_core(4);
    check_outputs_zero("after a core reset");
    write_case_registers();
  endtask

  // Start and wait for the first live switch step, at most some machine steps after the run write.
  task automatic start_and_wait_live(input int steps, output bit live);
    longint limit;
    start_engine();
    limit = core_cycle + longint'(steps) * MACHINE_CYCLES;
    while (phase_index == 0 && core_cycle < limit) begin
      @(negedge core_clk);
    end
    live = phase_index > 0;
  endtask

  // Build a current with one vector, short the terminals for 6000 cycles and measure the turn of the stator current.
  task automatic shorted_turn(input int speed, output real turn, output real rotor_turn, output real current);
    int last_build;
    int last_short;
    real alpha_start;
    real beta_start;
    real alpha_end;
    real beta_end;
    real current_end;
    real flux_d;
    real flux_q;
    real phase_d;
    real phase_q;
    int psi_d;
    int psi_q;
    set_rotor(speed, speed_rate(speed));
    add_gate_plan(PLAN_FIRST_STEP, VECTOR_BUILD);
    add_gate_plan(PLAN_FIRST_STEP + BUILD_STEPS, VECTOR_ZERO);
    plan_enable = 1'b1;
    last_build = PLAN_FIRST_STEP + BUILD_STEPS - 1;
    last_short = last_build + SHORT_STEPS;
    $display("bench: plant_speed %0d (%0.1f rad/s), %0.4f angle LSB a core cycle", speed, speed_radians(speed),
             plant_rate);
    $display("bench: vector 0b%06b for switch steps %0d to %0d, zero vector to step %0d", VECTOR_BUILD,
             PLAN_FIRST_STEP, last_build, last_short);
    start_engine();
    wait_phase_index(last_short + 1);
    stator_vector(phase_current_seen[last_build], alpha_start, beta_start);
    stator_vector(phase_current_seen[last_short], alpha_end, beta_end);
    current = magnitude(alpha_start, beta_start);
    current_end = magnitude(alpha_end, beta_end);
    turn = wrap_degrees(($atan2(beta_end, alpha_end) - $atan2(beta_start, alpha_start)) * DEGREES);
    rotor_turn = plant_rate * real'(phase_cycles[last_short] - phase_cycles[last_build]) * 360.0 / real'(ANGLE_STEPS);
    $display("bench: stator current %0.2f A at %0.1f deg after the vector", current,
             $atan2(beta_start, alpha_start) * DEGREES);
    $display("bench: stator current %0.2f A at %0.1f deg after %0d cycles of zero vector", current_end,
             $atan2(beta_end, alpha_end) * DEGREES, phase_cycles[last_short] - phase_cycles[last_build]);
    $display("bench: rotor turned %0.2f deg, stator current vector turned %0.2f deg", rotor_turn, turn);

    // Stop the rotor, halt, and compare the flux state with the phase currents in the rotor frame.
    set_rotor(0, 0.0);
    wait_core(4 * MACHINE_CYCLES);
    stop_engine();
    flux_currents(case_inductance_d, case_inductance_q, flux_d, flux_q, psi_d, psi_q);
    rotor_vector(phase_current, plant_angle, phase_d, phase_q);
    $display("bench: halted: flux state (%0.2f, %0.2f) A, phase currents in the rotor frame (%0.2f, %0.2f) A",
             flux_d, flux_q, phase_d, phase_q);
    $display("bench: halted: flux state and phase currents %0.1f%% apart",
             100.0 * magnitude(phase_d - flux_d, phase_q - flux_q) / magnitude(flux_d, flux_q));
  endtask

  // Stator current of a shorted machine without magnet, which must not follow the rotor
  task automatic test_stator_current();
    real turn;
    real rotor_turn;
    real current;
    set_watchdog(5000.0);
    prepare_machine_case(case_name);
    read_case_inductances();

    $display("bench: stator_current: standstill reference");
    shorted_turn(0, turn, rotor_turn, current);
    if (current < STATOR_CURRENT_MINIMUM) begin
      fail($sformatf("standstill: the vector built only %0.2f A", current));
    end
    if (turn > STATOR_TURN_LIMIT_DEGREES || turn < -STATOR_TURN_LIMIT_DEGREES) begin
      fail($sformatf("standstill: the stator current turned %0.2f deg, limit %0.1f", turn, STATOR_TURN_LIMIT_DEGREES));
    end

    $display("bench: stator_current: 400 Hz electrical");
    restart_machine_case(6.0 * core_period_ns);
    shorted_turn(STATOR_SPEED, turn, rotor_turn, current);
    if (current < STATOR_CURRENT_MINIMUM) begin
      fail($sformatf("400 Hz: the vector built only %0.2f A", current));
    end
    if (turn > STATOR_TURN_LIMIT_DEGREES || turn < -STATOR_TURN_LIMIT_DEGREES) begin
      fail($sformatf("400 Hz: the stator current turned %0.2f deg while the rotor turned %0.2f deg, limit %0.1f",
                     turn, rotor_turn, STATOR_TURN_LIMIT_DEGREES));
    end
  endtask

  // Phase currents of a salient machine (L_q = 2 L_d), which must follow the flux maps
  // Each vector's change is judged, because the six vectors together add up to no flux.
  task automatic test_saliency();
    logic [5:0] vectors [0:5];
    real flux_d;
    real flux_q;
    real phase_d;
    real phase_q;
    real flux_d_last;
    real flux_q_last;
    real phase_d_last;
    real phase_q_last;
    real change;
    real error;
    real worst;
    int psi_d;
    int psi_q;
    int first;
    vectors[0] = 6'b101001;
    vectors[1] = 6'b100101;
    vectors[2] = 6'b100110;
    vectors[3] = 6'b010110;
    vectors[4] = 6'b011010;
    vectors[5] = 6'b011001;
    set_watchdog(5000.0);
    prepare_machine_case(case_name);
    read_case_inductances();
    set_rotor(0, 0.0);
    $display("bench: rotor at rest at angle %0d (%0.2f deg)", plant_angle, angle_radians(plant_angle) * DEGREES);
    flux_d_last = 0.0;
    flux_q_last = 0.0;
    phase_d_last = 0.0;
    phase_q_last = 0.0;
    worst = 0.0;
    plan_enable = 1'b1;
    start_engine();
    wait_phase_index(1);
    for (int vector = 0; vector < 6; vector++) begin
      first = phase_index + 3;
      add_gate_plan(first, vectors[vector]);
      add_gate_plan(first + SALIENCY_STEPS, VECTOR_ZERO);
      wait_phase_index(first + SALIENCY_STEPS + SETTLE_STEPS_BEFORE_HALT);
      stop_engine();
      flux_currents(case_inductance_d, case_inductance_q, flux_d, flux_q, psi_d, psi_q);
      rotor_vector(phase_current, plant_angle, phase_d, phase_q);
      change = magnitude(flux_d - flux_d_last, flux_q - flux_q_last);
      error = magnitude((phase_d - phase_d_last) - (flux_d - flux_d_last),
                        (phase_q - phase_q_last) - (flux_q - flux_q_last)) / change;
      $display("bench: vector 0b%06b, %0d switch steps: flux state (%0.2f, %0.2f) A, phase currents (%0.2f, %0.2f) A",
               vectors[vector], SALIENCY_STEPS, flux_d, flux_q, phase_d, phase_q);
      $display("bench: vector 0b%06b changed them by (%0.2f, %0.2f) and (%0.2f, %0.2f) A, %0.1f%% apart",
               vectors[vector], flux_d - flux_d_last, flux_q - flux_q_last, phase_d - phase_d_last,
               phase_q - phase_q_last, 100.0 * error);
      if (change < 1.0) begin
        fail($sformatf("vector 0b%06b moved the flux state by only %0.2f A", vectors[vector], change));
      end
      if (error > SALIENCY_LIMIT) begin
        fail($sformatf("vector 0b%06b: phase currents %0.1f%% from the flux state's, limit %0.1f%%", vectors[vector],
                       100.0 * error, 100.0 * SALIENCY_LIMIT));
      end
      if (error > worst) begin
        worst = error;
      end
      flux_d_last = flux_d;
      flux_q_last = flux_q;
      phase_d_last = phase_d;
      phase_q_last = phase_q;
      if (vector < 5) begin
        start_engine();
        wait_phase_index(phase_index + 1);
      end
    end
    $display("bench: saliency: largest difference %0.1f%%", 100.0 * worst);
  endtask

  // Halt, then read the flux state and the machine step count.
  task automatic halt_and_read_flux(output int psi_d, output int psi_q, output int steps);
    logic [31:0] count;
    stop_engine();
    read_signed(ADDRESS_PSI_D, psi_d);
    read_signed(ADDRESS_PSI_Q, psi_q);
    host_read(ADDRESS_MACHINE_COUNT, count);
    steps = int'(count);
  endtask

  // Turn of the flux state over 4000 running cycles of a shorted machine, against the rotor's turn in that time.
  task automatic flux_turn(input int speed, output real turn, output real rotor_turn);
    int psi_d_start;
    int psi_q_start;
    int psi_d_end;
    int psi_q_end;
    int steps_start;
    int steps_end;
    real flux;
    set_rotor(speed, speed_rate(speed));
    add_gate_plan(PLAN_FIRST_STEP, VECTOR_BUILD);
    add_gate_plan(PLAN_FIRST_STEP + BUILD_STEPS, VECTOR_ZERO);
    plan_enable = 1'b1;
    $display("bench: plant_speed %0d (%0.1f rad/s), %0.4f angle LSB a core cycle", speed, speed_radians(speed),
             plant_rate);
    start_engine();
    wait_phase_index(PLAN_FIRST_STEP + BUILD_STEPS + SETTLE_STEPS_BEFORE_HALT);
    halt_and_read_flux(psi_d_start, psi_q_start, steps_start);
    flux = magnitude(real'(psi_d_start), real'(psi_q_start)) * STEP_SECONDS / (1.5 * case_inductance_d);
    $display("bench: halted at machine step %0d: psi (%0d, %0d), %0.2f A", steps_start, psi_d_start, psi_q_start, flux);
    if (flux < STATOR_CURRENT_MINIMUM) begin
      fail($sformatf("the vector built a flux of only %0.2f A", flux));
    end
    start_engine();
    wait_core(TURN_RUN_CYCLES);
    halt_and_read_flux(psi_d_end, psi_q_end, steps_end);
    turn = wrap_degrees(($atan2(real'(psi_q_end), real'(psi_d_end))
                         - $atan2(real'(psi_q_start), real'(psi_d_start))) * DEGREES);
    rotor_turn = speed_radians(speed) * real'(steps_end - steps_start) * MACHINE_CYCLES * CYCLE_SECONDS * DEGREES;
    $display("bench: halted at machine step %0d: psi (%0d, %0d)", steps_end, psi_d_end, psi_q_end);
    $display("bench: over %0d machine steps the rotor turned %0.2f deg and the flux state %0.2f deg",
             steps_end - steps_start, rotor_turn, turn);
  endtask

  // Flux state of a shorted machine at 2,000 and 14,000 rad/s, which must turn against the rotor at any speed
  task automatic test_high_speed();
    int speeds [0:1];
    real turn;
    real rotor_turn;
    speeds[0] = REFERENCE_SPEED;
    speeds[1] = HIGH_SPEED;
    set_watchdog(5000.0);
    prepare_machine_case(case_name);
    read_case_inductances();
    for (int index = 0; index < 2; index++) begin
      if (index > 0) begin
        restart_machine_case(6.0 * core_period_ns);
      end
      flux_turn(speeds[index], turn, rotor_turn);
      if (turn + rotor_turn > FLUX_TURN_LIMIT_DEGREES || turn + rotor_turn < -FLUX_TURN_LIMIT_DEGREES) begin
        fail($sformatf("%0.0f rad/s: the flux state turned %0.2f deg, expected %0.2f deg within %0.1f",
                       speed_radians(speeds[index]), turn, -rotor_turn, FLUX_TURN_LIMIT_DEGREES));
      end
    end
  endtask

  task automatic set_rate(input int rate);
    set_rotor(rate_speed(rate), real'(rate));
    $display("bench: angle rate %0d LSB a core cycle, plant_speed %0d (%0.0f rad/s)", rate, plant_speed,
             speed_radians(rate_speed(rate)));
  endtask

  // Companion commits while S_k moves in every machine step, and the first commit after a core reset
  task automatic test_settle_commit();
    int rates [0:2];
    int reads;
    int nonzero;
    int largest;
    longint limit;
    logic [31:0] value;
    bit live;
    real live_steps;
    rates[0] = TOP_RATE;
    rates[1] = 4;
    rates[2] = 8;
    set_watchdog(5000.0);
    prepare_machine_case(case_name);

    // ramp the rotor up from 1 LSB a cycle
    set_rate(1);
    start_and_wait_live(START_WAIT_STEPS, live);
    if (!live) begin
      fail($sformatf("no live switch step within %0d machine steps at 1 LSB a cycle", START_WAIT_STEPS));
    end else begin
      $display("bench: first live switch step at edge R0 + %0d", phase_cycles[0] - PHASE_LATENCY - run_start_cycle);
    end
    for (int rate = 2; rate <= TOP_RATE; rate++) begin
      wait_core(RAMP_STEPS * MACHINE_CYCLES);
      set_rate(rate);
    end

    // read SETTLE for 200 machine steps
    reads = 0;
    nonzero = 0;
    largest = 0;
    limit = core_cycle + longint'(WATCH_STEPS) * MACHINE_CYCLES;
    while (core_cycle < limit) begin
      host_read(ADDRESS_SETTLE, value);
      reads++;
      if (value != 0) begin
        nonzero++;
      end
      if (int'(value) > largest) begin
        largest = int'(value);
      end
    end
    $display("bench: at %0d LSB a cycle, %0d of %0d reads of SETTLE in %0d machine steps were nonzero, largest %0d",
             TOP_RATE, nonzero, reads, WATCH_STEPS, largest);
    if (reads == 0 || nonzero > SETTLE_NONZERO_LIMIT) begin
      fail($sformatf("at %0d LSB a cycle SETTLE read nonzero %0d times of %0d", TOP_RATE, nonzero, reads));
    end
    stop_engine();

    // first commit after a core reset at three rates
    for (int index = 0; index < 3; index++) begin
      set_rate(rates[index]);
      restart_machine_case(core_reset_minimum());
      start_and_wait_live(START_WAIT_STEPS, live);
      if (!(timing_enable && run_start_segment == run_segment)) begin
        fail("no torque output after the run start, so R0 is unknown");
      end else if (!live) begin
        $display("bench: %0d LSB a cycle: no phase_valid within %0d machine steps of the run start", rates[index],
                 START_WAIT_STEPS);
        fail($sformatf("%0d LSB a cycle: no phase_valid within %0d machine steps after a core reset", rates[index],
                       START_WAIT_STEPS));
      end else begin
        live_steps = real'(phase_cycles[0] - PHASE_LATENCY - run_start_cycle) / real'(MACHINE_CYCLES);
        $display("bench: %0d LSB a cycle: first live switch step at edge R0 + %0d, %0.2f machine steps", rates[index],
                 phase_cycles[0] - PHASE_LATENCY - run_start_cycle, live_steps);
        if (live_steps > real'(FIRST_LIVE_LIMIT_STEPS)) begin
          fail($sformatf("%0d LSB a cycle: first live switch step %0.2f machine steps after R0, limit %0d",
                         rates[index], live_steps, FIRST_LIVE_LIMIT_STEPS));
        end
      end
      stop_engine();
    end
  endtask

  // Neutral sum monitor, fed by the phase output monitor while enabled
  bit neutral_enable = 1'b0;
  int neutral_checked;
  int neutral_over;
  int neutral_largest;
  int neutral_largest_step;
  longint neutral_largest_cycle;
  logic [47:0] neutral_largest_current;
  string neutral_largest_note;
  real neutral_peak;
  string neutral_note;
  int neutral_sums [0:MAX_SWITCH_STEPS-1];
  int reseed_count;
  longint reseed_start [0:255];
  longint reseed_end [0:255];

  task automatic clear_neutral_monitor();
    neutral_checked = 0;
    neutral_over = 0;
    neutral_largest = -1;
    neutral_largest_step = -1;
    neutral_largest_cycle = 0;
    neutral_largest_current = '0;
    neutral_largest_note = "";
    neutral_peak = 0.0;
    neutral_note = "";
    reseed_count = 0;
    for (int step = 0; step < MAX_SWITCH_STEPS; step++) begin
      neutral_sums[step] = 0;
    end
  endtask

  task automatic check_neutral_sum(input int step);
    int value;
    int sum;
    int size;
    if (!neutral_enable) begin
      return;
    end
    sum = 0;
    for (int phase = 0; phase < 3; phase++) begin
      value = int'($signed(phase_current[16 * phase +: 16]));
      sum += value;
      size = (value < 0) ? -value : value;
      if (real'(size) / 64.0 > neutral_peak) begin
        neutral_peak = real'(size) / 64.0;
      end
    end
    neutral_checked++;
    if (step < MAX_SWITCH_STEPS) begin
      neutral_sums[step] = sum;
    end
    size = (sum < 0) ? -sum : sum;
    if (size > neutral_largest) begin
      neutral_largest = size;
      neutral_largest_step = step;
      neutral_largest_cycle = core_cycle;
      neutral_largest_current = phase_current;
      neutral_largest_note = neutral_note;
    end
    if (size > NEUTRAL_SUM_LIMIT) begin
      neutral_over++;
      if (neutral_over <= NEUTRAL_REPORTED) begin
        $display("bench: switch step %0d at edge %0d: phase currents %s sum to %0d LSB (%s)", step, core_cycle,
                 phase_text(phase_current), sum, neutral_note);
      end
    end
  endtask

  // Report and judge one run of the neutral monitor.
  task automatic judge_neutral_sum(input string what, input int checked_minimum);
    $display("bench: %s: %0d switch steps checked, %0d over %0d LSB, largest phase current %0.2f A", what,
             neutral_checked, neutral_over, NEUTRAL_SUM_LIMIT, neutral_peak);
    if (neutral_largest >= 0) begin
      $display("bench: %s: largest |sum| %0d LSB (%0.3f A) at switch step %0d, edge %0d, currents %s (%s)", what,
               neutral_largest, real'(neutral_largest) / 64.0, neutral_largest_step, neutral_largest_cycle,
               phase_text(neutral_largest_current), neutral_largest_note);
    end
    if (neutral_checked < checked_minimum) begin
      fail($sformatf("%s: only %0d switch steps checked, at least %0d needed", what, neutral_checked,
                     checked_minimum));
    end
    if (neutral_peak < NEUTRAL_CURRENT_MINIMUM) begin
      fail($sformatf("%s: the phase currents reached only %0.2f A", what, neutral_peak));
    end
    if (neutral_over > 0) begin
      fail($sformatf("%s: phase currents sum to %0d LSB at switch step %0d (%s), limit %0d, %0d of %0d steps over",
                     what, neutral_largest, neutral_largest_step, phase_text(neutral_largest_current),
                     NEUTRAL_SUM_LIMIT, neutral_over, neutral_checked));
    end
  endtask

  // Drive psi_d back and forth across the conductance step, turning at +-2048.
  task automatic step_crossings(output int rises, output int falls);
    int psi_d;
    bit rising;
    longint limit;
    add_gate_plan(0, VECTOR_A_LOW);
    plan_enable = 1'b1;
    neutral_note = $sformatf("vector 0b%06b", VECTOR_A_LOW);
    start_engine();
    wait_phase_index(1);
    wait_core(STEP_LEAD_STEPS * MACHINE_CYCLES);

    // Steer on host reads of PSI_D, which return the flux at their own core cycle while the engine runs.
    add_gate_plan(phase_index + 3, VECTOR_A_HIGH);
    rising = 1'b1;
    rises = 0;
    falls = 0;
    limit = core_cycle + STEP_SWING_CYCLES;
    while (rises < STEP_CROSSINGS || falls < STEP_CROSSINGS) begin
      read_signed(ADDRESS_PSI_D, psi_d);
      neutral_note = $sformatf("vector 0b%06b, psi_d %0d at the last read", rising ? VECTOR_A_HIGH : VECTOR_A_LOW,
                               psi_d);
      if (rising && psi_d > STEP_TURN_FLUX) begin
        rises++;
        rising = 1'b0;
        add_gate_plan(phase_index + 3, VECTOR_A_LOW);
        limit = core_cycle + STEP_SWING_CYCLES;
        $display("bench: upward crossing %0d: psi_d %0d, currents %s, vector 0b%06b from switch step %0d", rises,
                 psi_d, phase_text(phase_current), VECTOR_A_LOW, phase_index + 3);
      end else if (!rising && psi_d < -STEP_TURN_FLUX) begin
        falls++;
        rising = 1'b1;
        add_gate_plan(phase_index + 3, VECTOR_A_HIGH);
        limit = core_cycle + STEP_SWING_CYCLES;
        $display("bench: downward crossing %0d: psi_d %0d, currents %s, vector 0b%06b from switch step %0d", falls,
                 psi_d, phase_text(phase_current), VECTOR_A_HIGH, phase_index + 3);
      end
      if (core_cycle > limit) begin
        fail($sformatf("psi_d stayed at %0d for %0d cycles under vector 0b%06b", psi_d, STEP_SWING_CYCLES,
                       rising ? VECTOR_A_HIGH : VECTOR_A_LOW));
        break;
      end
    end
    stop_engine();
  endtask

  // Build a flux while the rotor turns, then alternate all legs high and all legs low. The zero vectors hold the
  // flux on its circle through the maps, and every other step puts the whole DC link on the isolated neutral.
  task automatic turning_run();
    int psi_d;
    int psi_q;
    int reads;
    logic [31:0] flags;
    longint poll_start;
    real radius;
    real radius_low;
    real radius_high;
    longint limit;
    set_rate(TURNING_RATE);
    neutral_note = "building the flux";
    add_gate_plan(0, VECTOR_ZERO);
    add_gate_plan(PLAN_FIRST_STEP, VECTOR_A_HIGH);
    add_gate_pair(PLAN_FIRST_STEP + TURNING_BUILD_STEPS, VECTOR_ALL_HIGH, VECTOR_ZERO, TURNING_RUN_STEPS);
    plan_enable = 1'b1;
    start_engine();
    wait_phase_index(PLAN_FIRST_STEP + TURNING_BUILD_STEPS);
    host_write(ADDRESS_FLAGS, 32'h1 << FLAG_RESEED);
    reads = 0;
    radius_low = 1.0e9;
    radius_high = 0.0;
    poll_start = core_cycle;
    limit = core_cycle + TURNING_CYCLES;
    while (core_cycle < limit) begin

      // Clear the flag each time it is seen, so that every seed lies between two reads.
      host_read(ADDRESS_FLAGS, flags);
      if (flags[FLAG_RESEED] && reseed_count < 256) begin
        reseed_start[reseed_count] = poll_start;
        reseed_end[reseed_count] = acknowledge_cycle;
        reseed_count++;
        host_write(ADDRESS_FLAGS, 32'h1 << FLAG_RESEED);
      end
      poll_start = request_cycle;

      // follow the flux
      if (reads % 4 == 0) begin
        read_signed(ADDRESS_PSI_D, psi_d);
        read_signed(ADDRESS_PSI_Q, psi_q);
        radius = magnitude(real'(psi_d), real'(psi_q));
        neutral_note = $sformatf("psi (%0d, %0d) at the last read", psi_d, psi_q);
        radius_low = (radius < radius_low) ? radius : radius_low;
        radius_high = (radius > radius_high) ? radius : radius_high;
        if (reads % 64 == 0) begin
          $display("bench: switch step %0d: psi (%0d, %0d), radius %0.0f, reseed flag seen %0d times", phase_index,
                   psi_d, psi_q, radius, reseed_count);
        end
      end
      reads++;
    end
    stop_engine();
    $display("bench: flux radius %0.0f to %0.0f, reseed flag seen %0d times", radius_low, radius_high, reseed_count);
  endtask

  // Count the steps over the limit that came out later than a few machine steps after every reseed seen.
  task automatic report_reseed_distance(input string what);
    int far;
    int largest;
    int largest_step;
    int size;
    bit near;
    far = 0;
    largest = -1;
    largest_step = -1;
    for (int step = 0; step < phase_index && step < MAX_SWITCH_STEPS; step++) begin
      near = 1'b0;
      for (int index = 0; index < reseed_count; index++) begin
        if (phase_cycles[step] >= reseed_start[index]
            && phase_cycles[step] <= reseed_end[index] + RESEED_REACH_STEPS * MACHINE_CYCLES + PHASE_LATENCY) begin
          near = 1'b1;
        end
      end
      size = (neutral_sums[step] < 0) ? -neutral_sums[step] : neutral_sums[step];
      if (!near && size > NEUTRAL_SUM_LIMIT) begin
        far++;
      end
      if (!near && size > largest) begin
        largest = size;
        largest_step = step;
      end
    end
    if (largest_step >= 0) begin
      $display("bench: %s: %0d steps over %0d LSB lie more than %0d machine steps after every reseed, the largest |sum| there %0d LSB at switch step %0d (%s)",
               what, far, NEUTRAL_SUM_LIMIT, RESEED_REACH_STEPS, largest, largest_step,
               phase_text(phase_current_seen[largest_step]));
    end
  endtask

  // Phase currents of an isolated neutral, which must sum to zero in every switch step
  task automatic test_neutral_sum();
    int rises;
    int falls;
    set_watchdog(5000.0);

    // conductance step at psi_d = 0, rotor at rest
    $display("bench: neutral_sum: conductance step, case %s", case_name);
    prepare_machine_case(case_name);
    set_rotor(0, 0.0);
    clear_neutral_monitor();
    neutral_enable = 1'b1;
    step_crossings(rises, falls);
    neutral_enable = 1'b0;
    $display("bench: %s: %0d upward and %0d downward crossings of the step", case_name, rises, falls);
    if (rises < STEP_CROSSINGS || falls < STEP_CROSSINGS) begin
      fail($sformatf("%s: only %0d upward and %0d downward crossings", case_name, rises, falls));
    end
    judge_neutral_sum(case_name, STEP_CHECKED_MINIMUM);

    // salient maps under a fast rotor, from core reset
    $display("bench: neutral_sum: salient maps at %0d angle LSB a cycle, case neutral_turning", TURNING_RATE);
    reset_core_for_case();
    prepare_machine_case("neutral_turning");
    clear_neutral_monitor();
    neutral_enable = 1'b1;
    turning_run();
    neutral_enable = 1'b0;
    set_rotor(0, 0.0);
    report_reseed_distance("neutral_turning");
    judge_neutral_sum("neutral_turning", TURNING_CHECKED_MINIMUM);
  endtask

  // Phase currents of a machine with L_q = 4 L_d, which must follow the flux maps
  task automatic test_high_saliency();
    logic [5:0] vectors [0:5];
    real flux_d;
    real flux_q;
    real phase_d;
    real phase_q;
    real flux;
    real error;
    real worst;
    int psi_d;
    int psi_q;
    int step;
    int judged;
    longint halt_edge;
    vectors[0] = 6'b101001;
    vectors[1] = 6'b011001;
    vectors[2] = 6'b100101;
    vectors[3] = 6'b100110;
    vectors[4] = 6'b011010;
    vectors[5] = 6'b010110;
    set_watchdog(5000.0);
    prepare_machine_case(case_name);
    read_case_inductances();
    set_rotor(0, 0.0);
    $display("bench: rotor at rest at angle %0d (%0.2f deg)", plant_angle, angle_radians(plant_angle) * DEGREES);
    worst = 0.0;
    judged = 0;
    plan_enable = 1'b1;
    start_engine();
    wait_phase_index(1);
    for (int round = 0; round < 6; round++) begin
      add_gate_plan(phase_index + 3, vectors[round]);
      wait_core(HIGH_SALIENCY_CYCLES);
      stop_engine();
      wait_core(PHASE_LATENCY);

      // The take at the halt edge waits for the next run, so the halted flux holds the switch steps whose
      // voltages entered before the take one machine step earlier.
      halt_edge = torque_cycle_last;
      step = phase_index - 1;
      while (step > 0 && phase_cycles[step] >= halt_edge - MACHINE_CYCLES) begin
        step--;
      end
      flux_currents(case_inductance_d, case_inductance_q, flux_d, flux_q, psi_d, psi_q);
      rotor_vector(phase_current_seen[step], plant_angle, phase_d, phase_q);
      flux = magnitude(flux_d, flux_q);
      error = magnitude(phase_d - flux_d, phase_q - flux_q);
      $display("bench: round %0d, vector 0b%06b: flux state (%0.2f, %0.2f) A, switch step %0d, %0d cycles before the halt edge, (%0.2f, %0.2f) A in the rotor frame, %0.2f A apart",
               round, vectors[round], flux_d, flux_q, step, halt_edge - phase_cycles[step], phase_d, phase_q, error);
      if (flux > HIGH_SALIENCY_CURRENT_MINIMUM) begin
        judged++;
        if (error / flux > worst) begin
          worst = error / flux;
        end
        if (error > HIGH_SALIENCY_LIMIT * flux) begin
          fail($sformatf("round %0d: phase currents (%0.2f, %0.2f) A against the flux state's (%0.2f, %0.2f) A, %0.1f%% apart, limit %0.1f%%",
                         round, phase_d, phase_q, flux_d, flux_q, 100.0 * error / flux, 100.0 * HIGH_SALIENCY_LIMIT));
        end
      end
      if (round < 5) begin
        start_engine();
        wait_phase_index(phase_index + 1);
      end
    end
    $display("bench: high_saliency: %0d rounds above %0.1f A, largest difference %0.1f%%", judged,
             HIGH_SALIENCY_CURRENT_MINIMUM, 100.0 * worst);
    if (judged < HIGH_SALIENCY_ROUNDS_MINIMUM) begin
      fail($sformatf("only %0d rounds built more than %0.1f A, at least %0d needed", judged,
                     HIGH_SALIENCY_CURRENT_MINIMUM, HIGH_SALIENCY_ROUNDS_MINIMUM));
    end
  endtask

  // Takes of a run: flux state and phase currents in the rotor frame, d then q, and the switch step taken
  real take_flux [0:2][0:1];
  real take_phase [0:2][0:1];
  int take_step [0:2];

  // Run for a number of core cycles and report the progress.
  task automatic run_cycles(input int cycles);
    int done;
    int chunk;
    done = 0;
    while (done < cycles) begin
      chunk = (cycles - done < PROGRESS_CYCLES) ? cycles - done : PROGRESS_CYCLES;
      wait_core(chunk);
      done += chunk;
      $display("bench: %0d of %0d cycles run, switch step %0d", done, cycles, phase_index);
    end
  endtask

  // Halt, then take the flux state and the phase currents of the last switch step whose voltage entered it.
  task automatic halt_and_take(input int take);
    longint halt_edge;
    int step;
    int psi_d;
    int psi_q;
    stop_engine();
    wait_core(PHASE_LATENCY);

    // The take at the halt edge waits for the next run, so the flux holds the steps before the take one machine
    // step earlier.
    halt_edge = torque_cycle_last;
    step = phase_index - 1;
    while (step > 0 && step > phase_index - RECENT_STEPS
           && recent_cycles[step % RECENT_STEPS] >= halt_edge - MACHINE_CYCLES) begin
      step--;
    end
    if (recent_cycles[step % RECENT_STEPS] >= halt_edge - MACHINE_CYCLES) begin
      fail($sformatf("take %0d: no switch step of the last %0d came out before edge %0d", take, RECENT_STEPS,
                     halt_edge - MACHINE_CYCLES));
    end
    take_step[take] = step;
    flux_currents(case_inductance_d, case_inductance_q, take_flux[take][0], take_flux[take][1], psi_d, psi_q);
    rotor_vector(recent_currents[step % RECENT_STEPS], plant_angle, take_phase[take][0], take_phase[take][1]);
    $display("bench: take %0d: psi (%0d, %0d), flux state (%0.3f, %0.3f) A", take, psi_d, psi_q,
             take_flux[take][0], take_flux[take][1]);
    $display("bench: take %0d: switch step %0d, %0d cycles before the halt edge, currents %s, (%0.3f, %0.3f) A in the rotor frame",
             take, step, halt_edge - recent_cycles[step % RECENT_STEPS], phase_text(recent_currents[step % RECENT_STEPS]),
             take_phase[take][0], take_phase[take][1]);
  endtask

  // Build a current with one vector, short the terminals and take, then run shorted and take again. The zero
  // vector starts before the first halt, because the steps after the first take and the two held steps of the
  // resume must all be shorted.
  task automatic decay_run(input int build_steps, input int decay_cycles);
    set_rotor(0, 0.0);
    $display("bench: rotor at rest at angle %0d (%0.2f deg)", plant_angle, angle_radians(plant_angle) * DEGREES);
    add_gate_plan(PLAN_FIRST_STEP, VECTOR_BUILD);
    add_gate_plan(build_steps, VECTOR_ZERO);
    plan_enable = 1'b1;
    $display("bench: vector 0b%06b for switch steps %0d to %0d, zero vector from step %0d", VECTOR_BUILD,
             PLAN_FIRST_STEP, build_steps - 1, build_steps);
    start_engine();
    wait_phase_index(build_steps + SETTLE_STEPS_BEFORE_HALT);
    halt_and_take(0);
    if (take_step[0] < build_steps) begin
      fail($sformatf("the first take holds switch step %0d, before the zero vector began at %0d", take_step[0],
                     build_steps));
    end

    $display("bench: zero vector for %0d cycles", decay_cycles);
    start_engine();
    run_cycles(decay_cycles);
    halt_and_take(1);
  endtask

  // Decay of a shorted machine through one leg resistance, which phase currents and flux state must share
  task automatic test_leg_resistance();
    logic [4:0] set_select;
    real resistance;
    real expected;
    real current;
    real current_ratio;
    real flux_ratio;
    int steps;
    set_watchdog(5000.0);
    prepare_machine_case(case_name);
    read_case_inductances();
    set_select = case_register(ADDRESS_SET_SELECT);
    for (int leg = 1; leg < 3; leg++) begin
      if (memory_image[12'h900 + 8 * set_select + leg][15:0] != memory_image[12'h900 + 8 * set_select][15:0]) begin
        fail("the legs of the active set differ in resistance");
      end
    end
    resistance = real'(memory_image[12'h900 + 8 * set_select][15:0]) / 256.0;
    $display("bench: R_leg %0.3f mohm on every leg, R_S %0d", resistance * 1.0e3, case_register(ADDRESS_R_S));
    decay_run(LEG_BUILD_STEPS, LEG_DECAY_CYCLES);

    // Both decay as exp(-R_leg N T / L) over the N switch steps between the takes.
    steps = take_step[1] - take_step[0];
    expected = $exp(-resistance * real'(steps) * STEP_SECONDS / case_inductance_d);
    current = magnitude(take_phase[0][0], take_phase[0][1]);
    current_ratio = magnitude(take_phase[1][0], take_phase[1][1]) / current;
    flux_ratio = magnitude(take_flux[1][0], take_flux[1][1]) / magnitude(take_flux[0][0], take_flux[0][1]);
    $display("bench: leg_resistance: %0d switch steps, expected ratio %0.5f, phase currents %0.5f, flux state %0.5f",
             steps, expected, current_ratio, flux_ratio);
    if (current < LEG_CURRENT_MINIMUM) begin
      fail($sformatf("the vector built only %0.2f A, at least %0.1f A needed", current, LEG_CURRENT_MINIMUM));
    end
    if (current_ratio > expected + LEG_CURRENT_LIMIT || current_ratio < expected - LEG_CURRENT_LIMIT) begin
      fail($sformatf("phase currents kept %0.3f%% over %0d switch steps, expected %0.3f%% within %0.3f",
                     100.0 * current_ratio, steps, 100.0 * expected, 100.0 * LEG_CURRENT_LIMIT));
    end
    if (flux_ratio > expected + LEG_FLUX_LIMIT || flux_ratio < expected - LEG_FLUX_LIMIT) begin
      fail($sformatf("flux state kept %0.3f%% over %0d switch steps, expected %0.3f%% within %0.3f",
                     100.0 * flux_ratio, steps, 100.0 * expected, 100.0 * LEG_FLUX_LIMIT));
    end
  endtask

  // Decay of a shorted machine through R_S, on each axis and for either sign of the flux
  task automatic test_stator_resistance();
    string axis_name [0:1];
    real resistance;
    real inductance;
    real expected;
    real current_ratio;
    real flux_ratio;
    int steps;
    int judged;
    axis_name[0] = "d";
    axis_name[1] = "q";
    set_watchdog(6000.0);
    prepare_machine_case(case_name);
    read_case_inductances();
    resistance = real'(case_register(ADDRESS_R_S)) / 65536.0;
    $display("bench: R_S %0.3f mohm, no leg resistance", resistance * 1.0e3);
    decay_run(STATOR_BUILD_STEPS, STATOR_DECAY_CYCLES);

    // Each axis decays as exp(-R_S N T / L) over the N switch steps between the takes.
    steps = take_step[1] - take_step[0];
    judged = 0;
    for (int axis = 0; axis < 2; axis++) begin
      inductance = (axis == 0) ? case_inductance_d : case_inductance_q;
      expected = $exp(-resistance * real'(steps) * STEP_SECONDS / inductance);
      current_ratio = take_phase[1][axis] / take_phase[0][axis];
      flux_ratio = take_flux[1][axis] / take_flux[0][axis];
      $display("bench: stator_resistance: %s axis from %0.3f A, %0d switch steps, expected ratio %0.4f, phase currents %0.4f, flux state %0.4f",
               axis_name[axis], take_phase[0][axis], steps, expected, current_ratio, flux_ratio);
      if (take_phase[0][axis] > STATOR_AXIS_MINIMUM || take_phase[0][axis] < -STATOR_AXIS_MINIMUM) begin
        judged++;
        if (current_ratio > expected + STATOR_CURRENT_LIMIT || current_ratio < expected - STATOR_CURRENT_LIMIT) begin
          fail($sformatf("%s axis: phase currents kept %0.2f%% (%0.3f to %0.3f A), expected %0.2f%% within %0.1f",
                         axis_name[axis], 100.0 * current_ratio, take_phase[0][axis], take_phase[1][axis],
                         100.0 * expected, 100.0 * STATOR_CURRENT_LIMIT));
        end
        if (flux_ratio > expected + STATOR_FLUX_LIMIT || flux_ratio < expected - STATOR_FLUX_LIMIT) begin
          fail($sformatf("%s axis: flux state kept %0.2f%% (%0.3f to %0.3f A), expected %0.2f%% within %0.1f",
                         axis_name[axis], 100.0 * flux_ratio, take_flux[0][axis], take_flux[1][axis],
                         100.0 * expected, 100.0 * STATOR_FLUX_LIMIT));
        end
      end
    end
    if (judged < STATOR_AXES_MINIMUM) begin
      fail($sformatf("only %0d axes started above %0.1f A, %0d needed", judged, STATOR_AXIS_MINIMUM,
                     STATOR_AXES_MINIMUM));
    end
  endtask

  // Machine-step edges, which are the take edges, with the torque registered at each
  localparam int EDGE_HISTORY = 256;
  longint torque_edges [0:EDGE_HISTORY-1];
  logic [15:0] torque_values [0:EDGE_HISTORY-1];
  int torque_edge_count = 0;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && torque_valid === 1'b1) begin
      torque_edges[torque_edge_count % EDGE_HISTORY] = core_cycle;
      torque_values[torque_edge_count % EDGE_HISTORY] = torque_value;
      torque_edge_count++;
    end
  end

  // Wait for a number of machine steps to end while running.
  task automatic wait_machine_steps(input int steps);
    int target;
    longint limit;
    target = torque_edge_count + steps;
    limit = core_cycle + longint'(steps + 8) * MACHINE_CYCLES + 2000;
    while (torque_edge_count < target) begin
      @(negedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("only %0d of %0d machine steps ended", torque_edge_count - target + steps, steps));
        return;
      end
    end
  endtask

  function automatic longint saturate(input longint value, input int width);
    longint high;
    high = (longint'(1) << (width - 1)) - 1;
    if (value > high) begin
      return high;
    end
    if (value < -high - 1) begin
      return -high - 1;
    end
    return value;
  endfunction

  // sin16 of an angle from the loaded sine table
  function automatic longint sine_coefficient(input logic [15:0] angle);
    logic [31:0] word;
    word = memory_image[12'h800 + angle[15:8]];
    return 2 * longint'($signed(word[15:0])) + ((longint'($signed(word[31:16])) * longint'(angle[7:0])) >>> 7);
  endfunction

  // volt_second_limit
  // The lookup is held at grid point (0, 0) by an origin above every flux, so four words give the conductance.
  localparam logic [23:0] LIMIT_ORIGIN = 24'h7F_FFFF;
  localparam logic [31:0] LIMIT_BUILD_CONDUCTANCE = 32'h7FFF_7FFF;
  localparam logic [31:0] LIMIT_HOLD_CONDUCTANCE = 32'h06B9_06B9;
  localparam logic [4:0] LIMIT_SET = 5'd1;
  localparam logic [15:0] LIMIT_LEG_RESISTANCE = 16'hFFFF;
  localparam int LIMIT_BUILD_STEPS = 240;
  localparam int LIMIT_SETTLE_STEPS = 6;
  localparam int LIMIT_LEAD_STEPS = 4;
  localparam int LIMIT_WINDOW_STEPS = 8;
  // |vth| stays below 1088 V and |vn| below 8192 V, so a leg drop above 17,472 V puts the winding voltage at its
  // limit whatever the neutral does. At 255.996 ohm that takes 68.3 A, and 70 A leaves the port's truncation.
  localparam int LIMIT_CURRENT_MINIMUM = 70 * 64;
  localparam longint VOLTAGE_HIGH = (longint'(1) << 23) - 1;
  localparam longint VOLTAGE_LOW = -(longint'(1) << 23);

  task automatic write_limit_conductance(input logic [31:0] word);
    host_write(12'h400, word);
    host_write(12'h401, word);
    host_write(12'h600, word);
    host_write(12'h601, word);
  endtask

  // Flux of takes whose volt-second sums lie beyond 24 bits, which must move it by the saturated sums alone
  task automatic test_volt_second_limit();
    longint coefficient [0:2];
    longint voltage [0:2];
    longint low_total;
    longint high_total;
    longint term;
    longint term_low;
    longint term_high;
    longint psi_low;
    longint psi_high;
    longint edge_low;
    longint edge_high;
    logic [15:0] angle;
    logic [31:0] count;
    int psi_start;
    int psi_end;
    int steps_start;
    int steps_end;
    int first_held;
    int first_window;
    int takes;
    int counted;
    int checked;
    int current;
    bit pinned;
    set_watchdog(5000.0);
    prepare_machine_case(case_name);
    host_write(ADDRESS_PSI_D0, {8'h00, LIMIT_ORIGIN});
    host_write(ADDRESS_PSI_Q0, {8'h00, LIMIT_ORIGIN});
    write_limit_conductance(LIMIT_BUILD_CONDUCTANCE);
    for (int word = 0; word < 6; word++) begin
      host_write(12'h900 + 8 * LIMIT_SET + word, (word < 3) ? {16'h0000, LIMIT_LEG_RESISTANCE} : 32'h0);
    end
    plant_vdc = 16'hFFFF;
    set_rotor(0, 0.0);
    angle = plant_angle;

    // build a large current on phase a
    add_gate_plan(PLAN_FIRST_STEP, VECTOR_A_HIGH);
    plan_enable = 1'b1;
    $display("bench: vector 0b%06b from switch step %0d, G %0d, no leg resistance", VECTOR_A_HIGH, PLAN_FIRST_STEP,
             LIMIT_BUILD_CONDUCTANCE[14:0]);
    start_engine();
    wait_phase_index(PLAN_FIRST_STEP + LIMIT_BUILD_STEPS);
    stop_engine();
    $display("bench: built currents %s", phase_text(phase_current));

    // Lower the conductance first, so that the sets in flight at the next resume already carry it.
    write_limit_conductance(LIMIT_HOLD_CONDUCTANCE);
    start_engine();
    wait_machine_steps(LIMIT_SETTLE_STEPS);
    stop_engine();

    // switch every leg to 256 ohm
    host_write(ADDRESS_SET_SELECT, {27'd0, LIMIT_SET});
    first_held = phase_index + 1;
    $display("bench: set %0d with R_leg 0x%04h on every leg from switch step %0d, G %0d", LIMIT_SET,
             LIMIT_LEG_RESISTANCE, first_held, LIMIT_HOLD_CONDUCTANCE[14:0]);
    start_engine();
    wait_machine_steps(LIMIT_LEAD_STEPS);
    stop_engine();
    read_signed(ADDRESS_PSI_D, psi_start);
    host_read(ADDRESS_MACHINE_COUNT, count);
    steps_start = int'(count);
    first_window = torque_edge_count - 1;

    start_engine();
    wait_machine_steps(LIMIT_WINDOW_STEPS);
    stop_engine();
    read_signed(ADDRESS_PSI_D, psi_end);
    host_read(ADDRESS_MACHINE_COUNT, count);
    steps_end = int'(count);
    takes = torque_edge_count - 1 - first_window;
    $display("bench: psi_d %0d at machine step %0d, %0d at machine step %0d", psi_start, steps_start, psi_end,
             steps_end);
    if (steps_end - steps_start != takes || takes < 2) begin
      fail($sformatf("MACHINE_COUNT moved by %0d while %0d machine steps ended", steps_end - steps_start, takes));
      return;
    end

    // Every step of the takes must hold each winding voltage at its limit.
    checked = 0;
    edge_low = torque_edges[(first_window - 1) % EDGE_HISTORY];
    edge_high = torque_edges[(first_window + takes - 1) % EDGE_HISTORY];
    for (int step = 0; step < phase_index && step < MAX_SWITCH_STEPS; step++) begin
      if (phase_cycles[step] >= edge_low && phase_cycles[step] < edge_high) begin
        pinned = step >= first_held;
        for (int phase = 0; phase < 3; phase++) begin
          current = int'($signed(phase_current_seen[step][16 * phase +: 16]));
          pinned = pinned && ((phase == 0) ? current >= LIMIT_CURRENT_MINIMUM : current <= -LIMIT_CURRENT_MINIMUM);
        end
        if (!pinned) begin
          fail($sformatf("switch step %0d (currents %s) does not hold every winding voltage at its limit", step,
                         phase_text(phase_current_seen[step])));
          return;
        end
        checked++;
      end
    end
    $display("bench: %0d switch steps in %0d takes, currents %s to %s", checked, takes,
             phase_text(phase_current_seen[first_held]), phase_text(phase_current_seen[phase_index - 1]));

    // P_d moves by VS_a c_a + VS_b c_b + VS_c c_c a take, with VS = sat24(acc >> 2) and 0 to 3 left from the take
    // before. R_S and the speed are zero, so the back-EMF adds nothing.
    coefficient[0] = sine_coefficient(angle + 16'h4000);
    coefficient[1] = sine_coefficient(angle - 16'h5555 + 16'h4000);
    coefficient[2] = sine_coefficient(angle + 16'h5555 + 16'h4000);
    voltage[0] = VOLTAGE_LOW;
    voltage[1] = VOLTAGE_HIGH;
    voltage[2] = VOLTAGE_HIGH;
    low_total = 0;
    high_total = 0;
    for (int take = 0; take < takes; take++) begin
      edge_low = torque_edges[(first_window + take - 1) % EDGE_HISTORY];
      edge_high = torque_edges[(first_window + take) % EDGE_HISTORY];
      counted = 0;
      for (int step = 0; step < phase_index && step < MAX_SWITCH_STEPS; step++) begin
        if (phase_cycles[step] >= edge_low && phase_cycles[step] < edge_high) begin
          counted++;
        end
      end
      for (int phase = 0; phase < 3; phase++) begin
        term_low = 0;
        term_high = 0;
        for (int left = 0; left <= 3; left += 3) begin
          term = saturate((longint'(left) + longint'(counted) * voltage[phase]) >>> 2, 24) * coefficient[phase];
          if (left == 0 || term < term_low) begin
            term_low = term;
          end
          if (left == 0 || term > term_high) begin
            term_high = term;
          end
        end
        low_total += term_low;
        high_total += term_high;
      end
      if (take < 2 || take == takes - 1) begin
        $display("bench: take %0d at edge %0d counts %0d switch steps", take, edge_high, counted);
      end
    end
    psi_low = ((longint'(psi_start) <<< 24) + low_total) >>> 24;
    psi_high = ((longint'(psi_start) <<< 24) + (longint'(1) << 24) - 1 + high_total) >>> 24;
    $display("bench: volt_second_limit: psi_d %0d, expected %0d to %0d (c %0d %0d %0d)", psi_end, psi_low, psi_high,
             coefficient[0], coefficient[1], coefficient[2]);
    if (longint'(psi_end) < psi_low || longint'(psi_end) > psi_high) begin
      fail($sformatf("psi_d moved from %0d to %0d over %0d takes, expected %0d to %0d from the saturated sums",
                     psi_start, psi_end, takes, psi_low, psi_high));
    end
  endtask

  // torque_map
  localparam logic [5:0] VECTOR_B_HIGH = 6'b100110;
  localparam int TORQUE_BUILD_STEPS = 900;
  localparam int TORQUE_RAMP_STEPS = 60;
  localparam int TORQUE_HALTS = 4;
  // Below this the flux barely moved between halts, so a stale lookup would go unseen.
  localparam int TORQUE_RAMP_MINIMUM = 20000;

  function automatic int map_word(input int row, input int column, input int half);
    logic [31:0] word;
    word = memory_image[((row % 2 == 0) ? 12'h000 : 12'h200) + (row >> 1) * 32 + column];
    return half ? int'($signed(word[31:16])) : int'($signed(word[15:0]));
  endfunction

  task automatic grid_position(input int psi, input int origin, input int shift, output int index,
                               output int fraction);
    longint offset;
    longint scaled;
    offset = longint'(psi) - longint'(origin);
    scaled = offset >>> shift;
    if (offset < 0) begin
      index = 0;
      fraction = 0;
    end else if (scaled >= 31 * 256) begin
      index = 30;
      fraction = 256;
    end else begin
      index = int'(scaled >> 8);
      fraction = int'(scaled & 255);
    end
  endtask

  // Torque of a flux state by the bilinear lookup of the current map
  task automatic map_torque(input int psi_d, input int psi_q, output longint torque);
    int column;
    int column_fraction;
    int row;
    int row_fraction;
    longint rows [0:1];
    longint current [0:1];
    longint product;
    grid_position(psi_d, int'(case_register(ADDRESS_PSI_D0)), int'(case_register(ADDRESS_GRID_SHIFT)), column,
                  column_fraction);
    grid_position(psi_q, int'(case_register(ADDRESS_PSI_Q0)), int'(case_register(ADDRESS_GRID_SHIFT)), row,
                  row_fraction);
    for (int half = 0; half < 2; half++) begin
      for (int offset = 0; offset < 2; offset++) begin
        rows[offset] = longint'(256 - column_fraction) * map_word(row + offset, column, half)
                       + longint'(column_fraction) * map_word(row + offset, column + 1, half);
      end
      current[half] = saturate((longint'(256 - row_fraction) * rows[0] + longint'(row_fraction) * rows[1]) >>> 10,
                               24);
    end
    product = saturate((current[1] * saturate(longint'(psi_d) >>> 6, 18)
                        - current[0] * saturate(longint'(psi_q) >>> 6, 18)) >>> 16, 24);
    torque = saturate((product * longint'(case_register(ADDRESS_K_TQ))) >>> 20, 16);
  endtask

  // Torque after each halt, which must follow the current map at the flux read while halted
  task automatic test_torque_map();
    int psi_d;
    int psi_q;
    int psi_d_last;
    int count;
    longint expected;
    logic [15:0] seen;
    set_watchdog(5000.0);
    prepare_machine_case(case_name);
    plant_vdc = 16'hFFFF;
    set_rotor(0, 0.0);

    // build a flux with a large q part, then move it along d
    add_gate_plan(PLAN_FIRST_STEP, VECTOR_B_HIGH);
    add_gate_plan(PLAN_FIRST_STEP + TORQUE_BUILD_STEPS, VECTOR_A_HIGH);
    plan_enable = 1'b1;
    $display("bench: vector 0b%06b for switch steps %0d to %0d, then 0b%06b", VECTOR_B_HIGH, PLAN_FIRST_STEP,
             PLAN_FIRST_STEP + TORQUE_BUILD_STEPS - 1, VECTOR_A_HIGH);
    start_engine();
    wait_phase_index(PLAN_FIRST_STEP + TORQUE_BUILD_STEPS + TORQUE_RAMP_STEPS);
    psi_d_last = 0;
    for (int halt = 0; halt < TORQUE_HALTS; halt++) begin
      stop_engine();
      read_signed(ADDRESS_PSI_D, psi_d);
      read_signed(ADDRESS_PSI_Q, psi_q);
      map_torque(psi_d, psi_q, expected);

      // The torque of the last step before the halt comes out at the end of the first step of the next run.
      count = torque_edge_count;
      start_engine();
      wait_machine_steps(1);
      seen = torque_values[count % EDGE_HISTORY];
      $display("bench: halt %0d: psi (%0d, %0d), torque %0d, expected %0d from the map", halt, psi_d, psi_q,
               $signed(seen), expected);
      if (longint'($signed(seen)) != expected) begin
        fail($sformatf("halt %0d: torque %0d at psi (%0d, %0d), the current map gives %0d", halt, $signed(seen),
                       psi_d, psi_q, expected));
      end
      if (halt > 0 && psi_d - psi_d_last < TORQUE_RAMP_MINIMUM) begin
        fail($sformatf("halt %0d: psi_d moved only from %0d to %0d", halt, psi_d_last, psi_d));
      end
      psi_d_last = psi_d;
      wait_phase_index(phase_index + TORQUE_RAMP_STEPS);
    end
    stop_engine();
  endtask

  // Flux state against the phase currents over a long run of opposite vectors, with the injection active
  task automatic drift_run(input string name);
    logic [5:0] levels [0:PLAN_LEVELS-1];
    real difference [0:DRIFT_TAKES-1][0:1];
    real size;
    real worst;
    real growth;
    int worst_take;
    int cycle_first;
    int cycle_done;
    int zero_first;
    levels[0] = 6'b011010;
    levels[1] = 6'b100101;
    levels[2] = 6'b101001;
    levels[3] = 6'b010110;
    levels[4] = 6'b100110;
    levels[5] = 6'b011001;
    $display("bench: injection_drift: case %s", name);
    prepare_machine_case(name);
    read_case_inductances();
    set_rotor(0, 0.0);
    $display("bench: rotor at rest at angle %0d (%0.2f deg)", plant_angle, angle_radians(plant_angle) * DEGREES);
    worst = 0.0;
    worst_take = 0;
    cycle_done = 0;
    plan_enable = 1'b1;
    start_engine();
    wait_phase_index(1);
    for (int take = 0; take < DRIFT_TAKES; take++) begin
      if (take > 0) begin
        start_engine();
        wait_phase_index(phase_index + 1);
      end

      // Run the six vectors, each followed by its opposite. A later run takes the cycle up where the last one
      // left it, so the flux never strays more than one vector from zero.
      cycle_first = phase_index + 3 - cycle_done;
      add_gate_cycle(cycle_first, levels, DRIFT_VECTOR_STEPS);
      $display("bench: %s: six vectors of %0d switch steps each from switch step %0d, vector %0d, for %0d cycles",
               name, DRIFT_VECTOR_STEPS, phase_index + 3, cycle_done / DRIFT_VECTOR_STEPS, DRIFT_RUN_CYCLES);
      run_cycles(DRIFT_RUN_CYCLES);

      // Short the terminals until the last injections have landed, then halt and compare.
      zero_first = phase_index + 3;
      cycle_done = (zero_first - cycle_first) % (PLAN_LEVELS * DRIFT_VECTOR_STEPS);
      add_gate_plan(zero_first, VECTOR_ZERO);
      wait_phase_index(zero_first + 1);
      wait_machine_steps(DRIFT_SETTLE_MACHINE_STEPS);
      halt_and_take(take);
      difference[take][0] = take_phase[take][0] - take_flux[take][0];
      difference[take][1] = take_phase[take][1] - take_flux[take][1];
      size = magnitude(difference[take][0], difference[take][1]);
      $display("bench: %s after %0d cycles: flux state (%0.4f, %0.4f) A, phase currents (%0.4f, %0.4f) A, difference (%0.4f, %0.4f) A, %0.4f A apart",
               name, (take + 1) * DRIFT_RUN_CYCLES, take_flux[take][0], take_flux[take][1], take_phase[take][0],
               take_phase[take][1], difference[take][0], difference[take][1], size);
      if (size > worst) begin
        worst = size;
        worst_take = take;
      end
    end

    // One failure each for size and growth, so the second case still runs on a bad engine.
    growth = magnitude(difference[DRIFT_TAKES - 1][0] - difference[0][0],
                       difference[DRIFT_TAKES - 1][1] - difference[0][1]);
    $display("bench: %s: largest difference %0.4f A, limit %0.4f A; growth from the first to the last take %0.4f A, limit %0.4f A",
             name, worst, DRIFT_LIMIT, growth, DRIFT_GROWTH_LIMIT);
    if (worst > DRIFT_LIMIT) begin
      fail($sformatf("%s: phase currents %0.4f A from the flux state after %0d cycles, limit %0.4f A", name, worst,
                     (worst_take + 1) * DRIFT_RUN_CYCLES, DRIFT_LIMIT));
    end
    if (growth > DRIFT_GROWTH_LIMIT) begin
      fail($sformatf("%s: the difference moved by %0.4f A from %0d to %0d cycles, limit %0.4f A", name, growth,
                     DRIFT_RUN_CYCLES, DRIFT_TAKES * DRIFT_RUN_CYCLES, DRIFT_GROWTH_LIMIT));
    end
  endtask

  // Injection on d, then on q from core reset
  task automatic test_injection_drift();
    set_watchdog(5000.0);
    drift_run(case_name);
    reset_core_for_case();
    set_watchdog(5000.0);
    drift_run("injection_drift_q");
  endtask

  // test selection
  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "memories", "both_resets", "core_reset", "host_reset", "refused", "gates": case_name = "workload";
      "neutral_sum": case_name = "neutral_step";
      "volt_second_limit", "torque_map": case_name = "stator_current";
      "injection_drift": case_name = "injection_drift_d";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    phase_limit = (test_name == "memories" || test_name == "core_reset" || test_name == "both_resets") ? 400 : -1;
    void'($value$plusargs("steps=%d", phase_limit));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    void'(random_word());
    $display("bench: test %s, case %s, seed %0d, core period %0.3f ns, MAC_LANES %0d, machine step %0d cycles",
             test_name, case_name, seed, core_period_ns, MAC_LANES, MACHINE_CYCLES);
    power_up();
    case (test_name)
      "workload": test_workload();
      "memories": test_memories();
      "core_reset": test_core_reset();
      "host_reset": test_host_reset();
      "both_resets": test_both_resets();
      "refused": test_refused();
      "gates": test_gates();
      "constant_voltage": test_constant_voltage();
      "saturated": test_saturated();
      "grid_edges": test_grid_edges();
      "leg_break": test_leg_break();
      "resume": test_resume();
      "stator_current": test_stator_current();
      "saliency": test_saliency();
      "high_speed": test_high_speed();
      "settle_commit": test_settle_commit();
      "neutral_sum": test_neutral_sum();
      "high_saliency": test_high_saliency();
      "leg_resistance": test_leg_resistance();
      "stator_resistance": test_stator_resistance();
      "volt_second_limit": test_volt_second_limit();
      "torque_map": test_torque_map();
      "injection_drift": test_injection_drift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
