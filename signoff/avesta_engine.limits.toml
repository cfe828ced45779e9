kind = "block"
kit = "sky130hd"
cells = 74000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 1.0
max_delay_ns = 12.82

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.82
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

[[timing.port]]
name = "gate_*"
modes = ["func"]
input_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "plant_*"
modes = ["func"]
input_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "phase_*"
modes = ["func"]
output_ns = [0.0, 5.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "torque_*"
modes = ["func"]
output_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[routing]
top_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[[goal]]
figure = "bench_switch_step_cycles"
max = 8

[[goal]]
figure = "bench_machine_step_cycles"
max = 36

[[goal]]
figure = "machine_step_lane_cycles"
value = "bench_machine_step_cycles * bench_mac_lanes"
max = 72

[[goal]]
figure = "die_area_um2"
min = 4400000
max = 4680000
