# Clock tree stage

# Clock tree
export CTS_ROOT_BUFFER := sky130_fd_sc_hd__clkbuf_16
# Root buffers beside the port, each driving its own trunk to a share of the unit gate copies
export CTS_ROOT_COUNT := 2
# Stands in for a unit gate on the memory and free branches, with about a gate's delay
export CTS_STAGE_BUFFER := sky130_fd_sc_hd__clkbuf_4
export CTS_BUFFER := sky130_fd_sc_hd__clkbuf_16
export CTS_LEAF_BUFFER := sky130_fd_sc_hd__clkbuf_4
# Flops and wire on one leaf gate or leaf buffer, for 150 ps of clock-pin slew at the typical corner
export CTS_LEAF_FANOUT := 10
export CTS_LEAF_WIRE_UM := 90
# Loads and wire of area and branch buffers
# Areas drive the leaves directly, one level fewer than a regional level would take, to keep insertion under 3.5 ns
# on this die (doc/plan.rst, Clock tree).
export CTS_AREA_FANOUT := 16
export CTS_AREA_WIRE_UM := 600
# A branch buffer stands beside its driver in the middle of the band, so its wire is measured from there: 2,000 um lets
# one buffer take six area buffers at the far end of the band, where 900 um left 108 of run M's 166 branch buffers with
# a single area buffer and sent 166 trunk-rule nets out of the middle of the band (runs/branch_grouping.rst).
export CTS_BRANCH_FANOUT := 6
export CTS_BRANCH_WIRE_UM := 2000
# Branch buffers on each copy of a unit gate or stage buffer, and the spacing of the unit gates and stage buffers
export CTS_DRIVER_FANOUT := 6
export CTS_HUB_PITCH_UM := 120
# Cells that may replace a tree buffer or gate in trimming, with the tolerance and output slew limits at the aged
# slow corner
export CTS_TRIM_BUFFERS := sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 \
	sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2 \
	sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2 \
	sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
export CTS_TRIM_GATES := sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1
export CTS_TRIM_TOLERANCE_NS := 0.05
export CTS_TRIM_MARGIN_NS := 0.1
export CTS_TRIM_PASSES := 3
export CTS_LEAF_SLEW_NS := 0.20
export CTS_TRUNK_SLEW_NS := 0.4
# Setup slack kept in reserve for the hold repair that follows
export CTS_SETUP_RESERVE_NS := 0.1
# Hold margin over both corners, for the gap to sign-off's one-corner sessions and extracted parasitics
export HOLD_MARGIN_NS := 0.05
CTS_SETTINGS := $(KIT_SETTINGS) FAST_LIB DONT_USE HALO_UM CHANNEL_UM MIN_LAYER MAX_LAYER CLOCK_LAYERS CTS_ROOT_BUFFER \
	CTS_ROOT_COUNT CTS_STAGE_BUFFER CTS_BUFFER CTS_LEAF_BUFFER CTS_LEAF_FANOUT CTS_LEAF_WIRE_UM \
	CTS_AREA_FANOUT CTS_AREA_WIRE_UM CTS_BRANCH_FANOUT CTS_BRANCH_WIRE_UM CTS_DRIVER_FANOUT CTS_HUB_PITCH_UM CTS_TRIM_BUFFERS \
	CTS_TRIM_GATES CTS_TRIM_TOLERANCE_NS CTS_TRIM_MARGIN_NS CTS_TRIM_PASSES CTS_LEAF_SLEW_NS CTS_TRUNK_SLEW_NS \
	CTS_SETUP_RESERVE_NS HOLD_MARGIN_NS SLEW_MARGIN_PCT CAP_MARGIN_PCT SETUP_MARGIN_NS REPAIR_TNS_PCT REPAIR_MAX_PASSES

.PHONY: cts
cts: $(BUILD)/7_cts.odb

# Clock tree and timing repair
$(BUILD)/stamps/cts.hash: FORCE $(PLACED)
	@$(STAMP) $@ '$(CTS_SETTINGS)' flow/cts.tcl flow/channels.tcl flow/corners.tcl $(COMMON) constraints/func.sdc constraints/shift.sdc \
	  constraints/grade.tcl $(PLACED)
$(BUILD)/7_cts.odb: $(BUILD)/stamps/cts.hash
	$(RUN) cts $(OPENROAD) flow/cts.tcl
