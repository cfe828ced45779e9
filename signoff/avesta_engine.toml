include = "signoff/avesta_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/11_final.odb"
gds = "build/flow/avesta_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the SRAM views limit these pins to 0.04 ns of slew, which no kit driver meets at the slow corner; the SDC's 1.0 ns limit holds them instead"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chains are added after synthesis"

[[timing.port]]
name = "gate_*"
modes = ["shift"]
input_ns = [0.0, 5.1]

[[timing.port]]
name = "plant_*"
modes = ["shift"]
input_ns = [0.0, 6.4]

[[timing.port]]
name = "phase_*"
modes = ["shift"]
output_ns = [0.0, 5.8]

[[timing.port]]
name = "torque_*"
modes = ["shift"]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[coverage.exclude]]
module = "mac_engine"
text = ["end else if (MAC_LANES == 3) begin"]
reason = "microcode() is called only with constant lane and slot numbers, so every call is folded at elaboration and its body never runs in simulation; the two-lane table that it returns drives every run"

[[coverage.exclude]]
module = "mac_engine"
text = ["if (copy_at(result_t'(int'(R_R_A) + leg), ML - 2)) begin"]
reason = "with two lanes the leg reciprocals are written in cycles 13 to 15 of the 36-cycle step, before cycle ML - 2, so copy_at() is constant true and the other arm serves the three- and four-lane schedules only"

# Clock-domain crossings of the register port (doc/plan.rst, Clocks and resets; doc/interface.rst, Register port)
[[crossing]]
scheme = "synchroniser"
from = ["u_host_bridge.u_host_front_end.request", "u_host_bridge.ack_level", "u_host_bridge.ready_stage", "u_host_reset_sync.stage2"]
reason = "request, acknowledge, core-ready and host-reset levels of the four-phase handshake, each through a two-stage sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.u_host_front_end.held_write", "u_host_bridge.u_host_front_end.held_addr", "u_host_bridge.u_host_front_end.held_wdata"]
reason = "request fields held on host_clk while reg_req is high; the core copies them only when capture follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.core_rdata"]
reason = "read data held on core_clk while the acknowledge level is high; the front end takes it only when done follows the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "sampled on core_clk by the two stages of reset_sync, which assert and release the core reset on a clock edge, so that no core register, SRAM pin or clock-gate enable moves between edges"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through reset_sync in the host domain and carried into the core through sync_2ff"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "host_rst_n"]
modes = ["shift"]
reason = "in shift mode scan_mode bypasses every reset synchronizer with its input pin, so the raw resets reach the flops; both are held inactive while shifting"

# Sign-off feeds each supply at the block's own pins, which flow/pdn.tcl makes where every met5 strap meets the west
# and east die edges, so the feed points follow the outline. Power and IR are averaged over the window in which the
# workload runs the engine, between the bench's FIGURE lines load_start_ns and load_end_ns.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"
