// 512-word SRAM wrapper

module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clock_enable,
  input  logic        engine_read,
  input  logic [8:0]  engine_address,
  input  logic        host_select,
  input  logic        host_read,
  input  logic        host_write,
  input  logic [8:0]  host_address,
  input  logic [31:0] host_wdata,
  output logic [31:0] read_data
);

  logic        request;
  logic        gate_enable;
  logic        memory_clk;
  logic        chip_select_n;
  logic        write_enable_n;
  logic [8:0]  address;
  logic [31:0] write_data;
  logic        read_pending;
  logic [31:0] macro_data;

  // Select the requester
  assign request = clock_enable && (host_select ? (host_read || host_write) : engine_read);

  // Keep the clock for an access in the pins and for its capture
  // A core reset drops clock_enable, and these terms let an access already in the pins finish.
  assign gate_enable = clock_enable || !chip_select_n || read_pending;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (memory_clk)
  );

  // Register pins
  // The core reset comes from a flop on clk, so it clears the chip select on an edge and never moves a pin
  // inside its setup and hold window.
  always_ff @(posedge memory_clk) begin
    chip_select_n  <= !(rst_n && request);
    write_enable_n <= !(host_select && host_write);
    address        <= host_select ? host_address : engine_address;
    write_data     <= host_wdata;
  end

  // Track the read in the macro
  always_ff @(posedge memory_clk) begin
    read_pending <= !chip_select_n && write_enable_n;
  end

  // Capture read data
  always_ff @(posedge memory_clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

  // Macro, port 1 unused
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (memory_clk),
    .csb0   (chip_select_n),
    .web0   (write_enable_n),
    .wmask0 (4'b1111),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
