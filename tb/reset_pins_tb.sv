// SRAM pin inputs at a core reset

`timescale 1ns / 1ps

module reset_pins_tb;

  import avesta_pkg::*;

  localparam real CORE_PERIOD_NS = 12.82;
  localparam real HOST_PERIOD_NS = 40.0;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam int HOST_TIMEOUT_CYCLES = 400;
  localparam int CASE_TIMEOUT_CYCLES = 400;
  localparam real WATCHDOG_NS = 200000.0;

  // The reset falls this long before the core edge that ends the cycle under test.
  localparam real RESET_LEAD_NS = 0.3;
  localparam real SAMPLE_GAP_NS = 0.01;

  localparam logic [11:0] MAP_ADDRESS = 12'h0A5;
  localparam logic [31:0] MAP_DATA = 32'h5A3C_96E1;

  // watched terms: five for each wrapper, then four of the bridge
  localparam int WRAPPER_TERMS = 5;
  localparam int BRIDGE_BASE = 6 * WRAPPER_TERMS;
  localparam int TERMS = BRIDGE_BASE + 4;
  localparam int CASE_WRITE = 0;
  localparam int CASE_READ = 1;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic host_clk;
  logic host_rst_n;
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
  logic [7:0] scan_out;

  avesta_engine dut (
    .gate_valid    (1'b0),
    .gate_level    (6'b0),
    .gate_edge     (6'b0),
    .gate_stamp    (42'b0),
    .plant_angle   (16'b0),
    .plant_speed   (24'b0),
    .plant_vdc     (16'h6400),
    .phase_valid   (phase_valid),
    .phase_current (phase_current),
    .phase_voltage (phase_voltage),
    .torque_valid  (torque_valid),
    .torque_value  (torque_value),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    host_clk = 1'b0;
    #(7.3);
    forever begin
      #(HOST_PERIOD_NS / 2.0);
      host_clk = ~host_clk;
    end
  end

  // failures
  int failures = 0;

  task automatic fail(input string reason);
    failures++;
    $display("BENCH FAIL: reset_pins at %0.3f ns: %s", $realtime, reason);
  endtask

  task automatic finish_bench();
    if (failures == 0) begin
      $display("reset_pins: finished at %0.1f ns", $realtime);
      $display("BENCH PASS");
    end else begin
      $display("reset_pins: stopped with %0d failures", failures);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_bench();
  end

  // Sample every watched term
  string names [0:TERMS-1];
  logic [63:0] values_before [0:TERMS-1];
  logic [63:0] values_now [0:TERMS-1];

  `define RESET_PINS_WRAPPER(instance, index) \
    names[(index) * WRAPPER_TERMS] = `"instance.request`"; \
    names[(index) * WRAPPER_TERMS + 1] = `"instance.host_select && host_write`"; \
    names[(index) * WRAPPER_TERMS + 2] = `"instance address multiplexer`"; \
    names[(index) * WRAPPER_TERMS + 3] = `"instance.host_wdata`"; \
    names[(index) * WRAPPER_TERMS + 4] = `"instance.gate_enable`"; \
    values[(index) * WRAPPER_TERMS] = 64'(dut.instance.request); \
    values[(index) * WRAPPER_TERMS + 1] = 64'(dut.instance.host_select && dut.instance.host_write); \
    values[(index) * WRAPPER_TERMS + 2] = 64'(dut.instance.host_select ? dut.instance.host_address \
                                                                       : dut.instance.engine_address); \
    values[(index) * WRAPPER_TERMS + 3] = 64'(dut.instance.host_wdata); \
    values[(index) * WRAPPER_TERMS + 4] = 64'(dut.instance.gate_enable);

  task automatic sample(output logic [63:0] values [0:TERMS-1]);
    `RESET_PINS_WRAPPER(u_map_current_even, 0)
    `RESET_PINS_WRAPPER(u_map_current_odd, 1)
    `RESET_PINS_WRAPPER(u_map_inductance_even, 2)
    `RESET_PINS_WRAPPER(u_map_inductance_odd, 3)
    `RESET_PINS_WRAPPER(u_sine_table, 4)
    `RESET_PINS_WRAPPER(u_switch_sets, 5)
    names[BRIDGE_BASE] = "u_host_bridge.finish";
    names[BRIDGE_BASE + 1] = "u_host_bridge.read_stage[2]";
    names[BRIDGE_BASE + 2] = "u_host_bridge.pending";
    names[BRIDGE_BASE + 3] = "u_host_bridge.core_rdata load value";
    values[BRIDGE_BASE] = 64'(dut.u_host_bridge.finish);
    values[BRIDGE_BASE + 1] = 64'(dut.u_host_bridge.read_stage[2]);
    values[BRIDGE_BASE + 2] = 64'(dut.u_host_bridge.pending);
    // A memory read loads its data, a finishing memory write loads zero, and otherwise the register holds.
    values[BRIDGE_BASE + 3] = 64'(dut.u_host_bridge.read_stage[2] ? dut.u_host_bridge.memory_value
                                  : dut.u_host_bridge.finish ? 32'h0 : dut.u_host_bridge.core_rdata);
  endtask

  // Count and name the terms that moved since the sample before the reset.
  task automatic compare(input string what, input string when);
    int changed;
    changed = 0;
    for (int index = 0; index < TERMS; index++) begin
      if (values_now[index] !== values_before[index]) begin
        changed++;
        $display("reset_pins: %s: %s changed %s, 0x%0h to 0x%0h", what, names[index], when, values_before[index],
                 values_now[index]);
      end
    end
    if (changed > 0) begin
      fail($sformatf("%s: %0d SRAM pin or handshake inputs changed %s", what, changed, when));
    end else begin
      $display("reset_pins: %s: all %0d watched inputs held %s", what, TERMS, when);
    end
  endtask

  // Host port
  task automatic host_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] read_data);
    int waited;
    read_data = '0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge host_clk);
      waited++;
      if (waited > HOST_TIMEOUT_CYCLES) begin
        fail("reg_ack did not return low before a new request");
        return;
      end
    end
    @(posedge host_clk);
    #(DRIVE_DELAY_NS);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    forever begin
      @(negedge host_clk);
      if (reg_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited > HOST_TIMEOUT_CYCLES) begin
        fail($sformatf("no reg_ack for the %s of 0x%03h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    @(posedge host_clk);
    #(DRIVE_DELAY_NS);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge host_clk);
      waited++;
      if (waited > HOST_TIMEOUT_CYCLES) begin
        fail("reg_ack stays high after a transfer");
        return;
      end
    end
  endtask

  // Assert core_rst_n RESET_LEAD_NS before the core edge that ends the first cycle in which the case holds, and
  // check that no watched input moves before that edge.
  task automatic reset_in_cycle(input string what, input int kind);
    int waited;
    bit found;
    waited = 0;
    found = 1'b0;
    while (!found) begin
      @(posedge core_clk);
      #(0.001);
      found = (kind == CASE_WRITE) ? dut.u_host_bridge.pending === 1'b1 : dut.u_host_bridge.read_stage[2] === 1'b1;
      waited++;
      if (!found && waited > CASE_TIMEOUT_CYCLES) begin
        fail($sformatf("%s: the cycle under test never came", what));
        return;
      end
    end
    #(CORE_PERIOD_NS - 0.001 - RESET_LEAD_NS);
    sample(values_before);

    // The case must really be under way in the cycle that the reset cuts.
    if (kind == CASE_WRITE && values_before[1] !== 64'd1) begin
      fail($sformatf("%s: u_map_current_even does not see the host write in the cycle under test", what));
    end
    if (values_before[BRIDGE_BASE] !== 64'd1) begin
      fail($sformatf("%s: the bridge does not finish the access in the cycle under test", what));
    end
    $display("reset_pins: %s: core_rst_n falls %0.3f ns before the core edge at %0.3f ns", what, RESET_LEAD_NS,
             $realtime + RESET_LEAD_NS);

    core_rst_n = 1'b0;
    #(SAMPLE_GAP_NS);
    sample(values_now);
    compare(what, "at the reset's assertion");
    #(RESET_LEAD_NS - 2.0 * SAMPLE_GAP_NS);
    sample(values_now);
    compare(what, "before the next core edge");

    // Hold the reset for its minimum length after the edge.
    #(SAMPLE_GAP_NS + 4.0 * CORE_PERIOD_NS);
    core_rst_n = 1'b1;
  endtask

  logic [31:0] read_data;
  logic [31:0] unused;

  initial begin
    $display("reset_pins: MAC_LANES %0d", MAC_LANES);
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    #(4.0 * HOST_PERIOD_NS + 3.0);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    repeat (8) @(posedge host_clk);

    // map write, reset in the cycle in which the bridge's request is pending
    $display("reset_pins: host write of 0x%08h to map word 0x%03h with the engine halted", MAP_DATA, MAP_ADDRESS);
    fork
      host_transfer(1'b1, MAP_ADDRESS, MAP_DATA, unused);
      reset_in_cycle("map write", CASE_WRITE);
    join

    // map read, reset in the cycle before the edge at which read_stage[2] is sampled
    $display("reset_pins: host read of map word 0x%03h", MAP_ADDRESS);
    fork
      host_transfer(1'b0, MAP_ADDRESS, 32'h0, read_data);
      reset_in_cycle("map read", CASE_READ);
    join
    if (read_data !== MAP_DATA) begin
      fail($sformatf("the read of 0x%03h returned 0x%08h, written 0x%08h", MAP_ADDRESS, read_data, MAP_DATA));
    end else begin
      $display("reset_pins: the read after the reset returned the written word");
    end
    finish_bench();
  end

endmodule
