# Flow settings

# Design and run
export DESIGN_JSON ?= design.json
export TOP := avesta_engine
export BUILD ?= build/flow
export THREADS := 8

# Kit
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export TYPICAL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
export TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
export RC_TCL := $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
export SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export VIEWS := $(BUILD)/views
KIT_SETTINGS := TOP THREADS SLOW_LIB TECH_LEF CELL_LEF RC_TCL SRAM_DIR SRAM_MACROS VIEWS
VIEWS_SETTINGS := SRAM_DIR SRAM_MACROS VIEWS

# Synthesis
export DONT_USE := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* \
	sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* \
	sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__dlrbn_* sky130_fd_sc_hd__dlrbp_* \
	sky130_fd_sc_hd__dlxbn_* sky130_fd_sc_hd__dlxbp_* sky130_fd_sc_hd__sdfbbn_* sky130_fd_sc_hd__sdfbbp_* \
	sky130_fd_sc_hd__sdfrbp_* sky130_fd_sc_hd__sdfsbp_* sky130_fd_sc_hd__sdfxbp_* sky130_fd_sc_hd__sedfxbp_*
export CLOCK_GATE_CELL := sky130_fd_sc_hd__sdlclkp_4
export CLOCK_GATE_MIN_FLOPS := 4
export ABC_DELAY_PS := 10000
# Mapping script; empty for Yosys's own script with the delay target above
export ABC_SCRIPT ?= flow/abc_delay.script
export ABC_DRIVER := sky130_fd_sc_hd__buf_2
export ABC_LOAD_FF := 15
SYNTH_SETTINGS := $(filter-out THREADS,$(KIT_SETTINGS)) DESIGN_JSON DONT_USE CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS ABC_DELAY_PS ABC_SCRIPT ABC_DRIVER ABC_LOAD_FF

# Floorplan
export ASPECT := 1.25
export UTILIZATION ?= 0.46
export HALO_UM := 20
# Channels between macros of a row hold port-0 address pins
export CHANNEL_UM := 100
export DIE_MARGIN_UM := 10
export SITE := unithd
export TAP_CELL := sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE_UM := 14
export MIN_LAYER := met1
export MAX_LAYER := met5
export CLOCK_LAYERS := met3-met4
FLOORPLAN_SETTINGS := $(KIT_SETTINGS) ASPECT UTILIZATION HALO_UM CHANNEL_UM DIE_MARGIN_UM SITE TAP_CELL TAP_DISTANCE_UM \
	MIN_LAYER MAX_LAYER CLOCK_LAYERS

# Power grid
export POWER_NET := VPWR
export GROUND_NET := VGND
PDN_SETTINGS := $(KIT_SETTINGS) POWER_NET GROUND_NET

# Scan
SCAN_SETTINGS := $(KIT_SETTINGS) POWER_NET GROUND_NET

# Timing
TIMING_SETTINGS := $(KIT_SETTINGS)

# Placement
# Routing capacity per layer, read by the placer in routability mode and by the congestion estimate
export ROUTING_ADJUSTMENTS := met1 0.45 met2 0.35 met3 0.1 met4 0.1 met5 0.1
# At 0.45 the cells took half of the band, and detailed routing of that placement stalled near 7,700 violations
# after nine iterations. At 0.30 setup at global route is 1.1 ns better, and detailed routing converges to no
# violation in 14 iterations (runs/routing_density.rst).
export PLACE_DENSITY ?= 0.30
export PLACE_ROUTABILITY_DRIVEN ?= 0
export PLACE_TIMING_DRIVEN ?= 1
PLACE_SETTINGS := $(KIT_SETTINGS) PLACE_DENSITY HALO_UM PLACE_ROUTABILITY_DRIVEN PLACE_TIMING_DRIVEN MIN_LAYER MAX_LAYER \
	CLOCK_LAYERS ROUTING_ADJUSTMENTS

# Repair
export SLEW_MARGIN_PCT := 10
export CAP_MARGIN_PCT := 10
export MAX_FANOUT := 20
# Switch-loop stages by their capturing registers
export SWITCH_STAGES ?= $(foreach stage,0 1 2 3 4 5 6 7,stage$(stage) u_switch_solver.stage$(stage)_*/D)
export SETUP_MARGIN_NS := 0.0
export REPAIR_TNS_PCT := 100
export REPAIR_MAX_PASSES := 10
export REBUFFER_CHAIN_LIMIT := 8
REPAIR_SETTINGS := $(KIT_SETTINGS) SLEW_MARGIN_PCT CAP_MARGIN_PCT MAX_FANOUT SWITCH_STAGES POWER_NET GROUND_NET \
	SETUP_MARGIN_NS REPAIR_TNS_PCT REPAIR_MAX_PASSES REBUFFER_CHAIN_LIMIT

# Congestion estimate
export CONGESTION_ITERATIONS := 5
CONGESTION_SETTINGS := $(KIT_SETTINGS) MIN_LAYER MAX_LAYER CLOCK_LAYERS ROUTING_ADJUSTMENTS CONGESTION_ITERATIONS

# Layout picture
export IMAGE_UM_PER_PIXEL := 2.5
