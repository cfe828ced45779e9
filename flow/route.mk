# Routing and ECO

# Global route
# Passes beyond about 15 did not lower the overflow of this floorplan, and 8 keep the stage to a few minutes.
export GRT_ITERATIONS := 8
# The stage stops above this overflow. The floorplan still overflows (signoff/pending), so routing goes on with it.
export GRT_MAX_OVERFLOW := 40000
export DECAP_TARGET_PF := 200
export DIODE_CELL := sky130_fd_sc_hd__diode_2
# Antenna repair waits for the routed database while the global route overflows (flow/global_route.tcl).
export ANTENNA_ITERATIONS := 0
export ANTENNA_MARGIN_PCT := 30
GRT_SETTINGS := $(KIT_SETTINGS) FAST_LIB DONT_USE MIN_LAYER MAX_LAYER CTS_LAYERS ROUTING_ADJUSTMENTS GRT_ITERATIONS \
	GRT_MAX_OVERFLOW SLEW_MARGIN_PCT CAP_MARGIN_PCT SETUP_MARGIN_NS REPAIR_TNS_PCT REPAIR_MAX_PASSES HOLD_MARGIN_NS \
	DECAP_TARGET_PF POWER_NET GROUND_NET DIODE_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN_PCT

# Detailed route
# Few router iterations while the global route still overflows, to bound the run time: two iterations took an hour
# on 8 threads in the first full pass (runs/first_full_pass.rst)
export DRT_END_ITERATION := 1
DRT_SETTINGS := $(KIT_SETTINGS) MIN_LAYER MAX_LAYER CTS_LAYERS DRT_END_ITERATION

# ECO
export RCX_RULES := $(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
export ECO_MAX_PASSES := 10
# Each antenna round reruns the router's first passes, too long while the design is congested
export ECO_ANTENNA_ROUNDS := 0
# Above this many router violations the routed database is too far from clean for a rerouted patch to mean anything,
# and the ECO leaves it unchanged
export ECO_MAX_ROUTER_VIOLATIONS := 5000
ECO_SETTINGS := $(KIT_SETTINGS) FAST_LIB DONT_USE MIN_LAYER MAX_LAYER CTS_LAYERS ROUTING_ADJUSTMENTS SLEW_MARGIN_PCT \
	CAP_MARGIN_PCT SETUP_MARGIN_NS HOLD_MARGIN_NS ECO_MAX_PASSES DIODE_CELL ECO_ANTENNA_ROUNDS ECO_MAX_ROUTER_VIOLATIONS DRT_END_ITERATION \
	RCX_RULES POWER_NET GROUND_NET

GRT := $(BUILD)/8_grt.odb
ROUTED := $(BUILD)/9_route.odb
ECO := $(BUILD)/10_eco.odb
TIMING_INPUTS := flow/corners.tcl constraints/func.sdc constraints/grade.tcl

.PHONY: global-route detail-route eco

global-route: $(GRT)
detail-route: $(ROUTED)
eco: $(ECO)

# Global route, decap and antenna repair
$(BUILD)/stamps/grt.hash: FORCE $(BUILD)/7_cts.odb
	@$(STAMP) $@ '$(GRT_SETTINGS)' flow/global_route.tcl $(COMMON) $(TIMING_INPUTS) $(BUILD)/7_cts.odb
$(GRT): $(BUILD)/stamps/grt.hash
	$(RUN) global_route $(OPENROAD) flow/global_route.tcl
	cat $(BUILD)/reports/8_grt.overflow.txt $(BUILD)/reports/8_grt.timing.txt

# Detailed route
$(BUILD)/stamps/route.hash: FORCE $(GRT)
	@$(STAMP) $@ '$(DRT_SETTINGS)' flow/detail_route.tcl $(COMMON) $(GRT)
$(ROUTED): $(BUILD)/stamps/route.hash
	$(RUN) detail_route $(OPENROAD) flow/detail_route.tcl
	cat $(BUILD)/reports/9_route.drc.txt

# Repair on the routed database
$(BUILD)/stamps/eco.hash: FORCE $(ROUTED)
	@$(STAMP) $@ '$(ECO_SETTINGS)' flow/eco.tcl $(COMMON) $(TIMING_INPUTS) $(ROUTED)
$(ECO): $(BUILD)/stamps/eco.hash
	$(RUN) eco $(OPENROAD) flow/eco.tcl
	cat $(BUILD)/reports/10_eco.summary.txt
