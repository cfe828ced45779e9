# Routing and ECO

# Global route
# The router takes more of met1 and met2 than the placer's estimate assumes, because at the placement values the MAC
# engine's operand wiring overflowed by 232 after the tree. met3 and met4 keep their whole capacity, which lowers
# the trunk nets whose rule the router relaxes from 31 to 19 (runs/two_row_floorplan.rst).
export GRT_ADJUSTMENTS := met1 0.30 met2 0.20 met3 0.0 met4 0.0 met5 0.1
export GRT_ITERATIONS := 8
# The stage stops on any overflow, since detailed routing starts only from a clean global route.
export GRT_MAX_OVERFLOW := 0
export DECAP_TARGET_PF := 200
export DIODE_CELL := sky130_fd_sc_hd__diode_2
export ANTENNA_ITERATIONS := 5
export ANTENNA_MARGIN_PCT := 30
GRT_SETTINGS := $(KIT_SETTINGS) FAST_LIB DONT_USE MIN_LAYER MAX_LAYER CLOCK_LAYERS GRT_ADJUSTMENTS GRT_ITERATIONS \
	GRT_MAX_OVERFLOW SLEW_MARGIN_PCT CAP_MARGIN_PCT SETUP_MARGIN_NS REPAIR_TNS_PCT REPAIR_MAX_PASSES HOLD_MARGIN_NS \
	DECAP_TARGET_PF POWER_NET GROUND_NET DIODE_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN_PCT IMAGE_UM_PER_PIXEL

# Detailed route
# The detailed router runs on ROUTE_THREADS threads, in the detailed route stage and in every detailed route of the
# ECO stages; everything else keeps THREADS. A run of make signoff is one job, so the router takes all cores but one.
export ROUTE_THREADS := 14
DRT_SETTINGS := $(KIT_SETTINGS) ROUTE_THREADS MIN_LAYER MAX_LAYER CLOCK_LAYERS

# ECO
export ECO_MAX_PASSES := 10
# Rerouted long nets can break the antenna rule again, and each round reruns the router's first passes. Run K's
# three rounds left 279, 45, 16 and then 4 nets over the ratio.
export ECO_ANTENNA_ROUNDS := 5
ECO_SETTINGS := $(KIT_SETTINGS) ROUTE_THREADS FAST_LIB TYPICAL_LIB DONT_USE MIN_LAYER MAX_LAYER CLOCK_LAYERS GRT_ADJUSTMENTS GRT_ITERATIONS \
	SLEW_MARGIN_PCT CAP_MARGIN_PCT SETUP_MARGIN_NS HOLD_MARGIN_NS ECO_MAX_PASSES DIODE_CELL ECO_ANTENNA_ROUNDS \
	RCX_DIR POWER_NET GROUND_NET CTS_TRIM_BUFFERS CTS_TRIM_GATES CTS_TRIM_TOLERANCE_NS CTS_LEAF_SLEW_NS CTS_TRUNK_SLEW_NS

# Timing passes after the first round
# Each pass routes every signal net again on its guides when it touches a net (runs/run_o.rst), aims its setup repair
# ECO_PASS_SETUP_MARGIN_NS above zero, and repairs antennas in up to ECO_PASS_ANTENNA_ROUNDS rounds (run N2's five
# left two nets on met5).
export ECO_PASS_SETUP_MARGIN_NS := 0.05
export ECO_PASS_ANTENNA_ROUNDS := 8
ECO_PASS_SETTINGS := $(ECO_SETTINGS) ECO_PASS_SETUP_MARGIN_NS ECO_PASS_ANTENNA_ROUNDS

# Closing round after the passes
# The round reroutes only the nets that it changes (flow/eco_fix.tcl). Its setup repair aims
# ECO_FIX_SETUP_MARGIN_NS above zero for the changed nets' routes, which the repair knows only by their placement
# estimate. A net of at most ECO_FIX_SLOW_NET_LOADS loads whose loads see more than ECO_FIX_SLOW_NET_NS at slow on
# ECO_FIX_SLOW_NET_WIRE_PF or more of wire gets a buffer at its driver. Clock nets and nets of more than
# ECO_FIX_KEEP_LOADS loads keep their wires, except the trunk nets, which are routed again from their guides. The
# route may take ECO_FIX_ROUTE_ATTEMPTS sessions when pins lack access, and antennas ECO_FIX_ANTENNA_ROUNDS rounds.
# A resized cell that the legalizer moves more than ECO_FIX_MOVE_UM takes its former cell and place again. In the
# fourth round (ECO_FIX_ROOM) the cells within ECO_FIX_ROOM_UM of it may first move to make room for it. Before each
# legalization, decap under a changed cell, or the nearest wide enough within ECO_FIX_DECAP_UM in its row, is removed.
# The round fails if a net is left open (a driver without parasitics to some of its loads). The first two rounds
# balance the tree on kept wires (ECO_FIX_BALANCE), and the last two leave it to their clock-pin slew step.
export ECO_FIX_SETUP_MARGIN_NS := 0.1
export ECO_FIX_SLOW_NET_NS := 0.9
export ECO_FIX_SLOW_NET_WIRE_PF := 0.04
export ECO_FIX_SLOW_NET_LOADS := 3
export ECO_FIX_KEEP_LOADS := 16
export ECO_FIX_MOVE_UM := 10
export ECO_FIX_ROOM_UM := 10
export ECO_FIX_DECAP_UM := 10
export ECO_FIX_ROUTE_ATTEMPTS := 6
export ECO_FIX_ANTENNA_ROUNDS := 5
ECO_FIX_SETTINGS := $(ECO_SETTINGS) ECO_FIX_SETUP_MARGIN_NS ECO_FIX_SLOW_NET_NS ECO_FIX_SLOW_NET_LOADS \
	ECO_FIX_SLOW_NET_WIRE_PF ECO_FIX_KEEP_LOADS ECO_FIX_MOVE_UM ECO_FIX_ROOM_UM ECO_FIX_DECAP_UM \
	ECO_FIX_ROUTE_ATTEMPTS ECO_FIX_ANTENNA_ROUNDS

GRT := $(BUILD)/8_grt.odb
ROUTED := $(BUILD)/9_route.odb
ECO := $(BUILD)/10_eco.odb
ECO_PASS := $(BUILD)/10_eco_pass.odb
ECO_TIMING := $(BUILD)/10_eco_timing.odb
ECO_FIX := $(BUILD)/10_eco_fix.odb
ECO_FIX_2 := $(BUILD)/10_eco_fix_2.odb
ECO_FIX_3 := $(BUILD)/10_eco_fix_3.odb
ECO_FIX_4 := $(BUILD)/10_eco_fix_4.odb
TIMING_INPUTS := flow/corners.tcl constraints/func.sdc constraints/grade.tcl

.PHONY: global-route detail-route eco eco-pass eco-timing eco-fix eco-fix-2 eco-fix-3 eco-fix-4

global-route: $(GRT)
detail-route: $(ROUTED)
eco: $(ECO)
eco-pass: $(ECO_PASS)
eco-timing: $(ECO_TIMING)
eco-fix: $(ECO_FIX)
eco-fix-2: $(ECO_FIX_2)
eco-fix-3: $(ECO_FIX_3)
eco-fix-4: $(ECO_FIX_4)

# Global route, decap and antenna repair
$(BUILD)/stamps/grt.hash: FORCE $(BUILD)/7_cts.odb
	@$(STAMP) $@ '$(GRT_SETTINGS)' flow/global_route.tcl flow/channels.tcl $(COMMON) $(TIMING_INPUTS) $(BUILD)/7_cts.odb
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
	@$(STAMP) $@ '$(ECO_SETTINGS)' flow/eco.tcl flow/eco_procs.tcl flow/clock_slew.tcl flow/clock_balance.tcl \
	  flow/channels.tcl $(COMMON) \
	  $(TIMING_INPUTS) constraints/shift.sdc $(ROUTED)
$(ECO): $(BUILD)/stamps/eco.hash
	$(RUN) eco $(OPENROAD) flow/eco.tcl
	cat $(BUILD)/reports/10_eco.summary.txt

# Two timing passes on the extracted result of the first round, each on the one before
ECO_PASS_FILES := flow/eco_timing.tcl flow/eco_procs.tcl flow/clock_slew.tcl flow/clock_balance.tcl flow/channels.tcl \
	$(COMMON) $(TIMING_INPUTS) constraints/shift.sdc
$(BUILD)/stamps/eco_pass.hash: FORCE $(ECO)
	@$(STAMP) $@ '$(ECO_PASS_SETTINGS)' $(ECO_PASS_FILES) $(ECO)
$(ECO_PASS): $(BUILD)/stamps/eco_pass.hash
	ECO_PASS_INPUT=10_eco ECO_PASS_STAGE=10_eco_pass $(RUN) eco_pass $(OPENROAD) flow/eco_timing.tcl
	cat $(BUILD)/reports/10_eco_pass.summary.txt
$(BUILD)/stamps/eco_timing.hash: FORCE $(ECO_PASS)
	@$(STAMP) $@ '$(ECO_PASS_SETTINGS)' $(ECO_PASS_FILES) $(ECO_PASS)
$(ECO_TIMING): $(BUILD)/stamps/eco_timing.hash
	ECO_PASS_INPUT=10_eco_pass ECO_PASS_STAGE=10_eco_timing $(RUN) eco_timing $(OPENROAD) flow/eco_timing.tcl
	cat $(BUILD)/reports/10_eco_timing.summary.txt

# Closing round on the second pass's result
ECO_FIX_FILES := flow/eco_fix.sh flow/eco_fix.tcl flow/decap_room.tcl flow/eco_fix_route.tcl flow/eco_fix_report.tcl \
	flow/eco_procs.tcl flow/clock_slew.tcl flow/clock_balance.tcl flow/channels.tcl flow/corners.tcl $(COMMON) \
	$(TIMING_INPUTS) constraints/shift.sdc
$(BUILD)/stamps/eco_fix.hash: FORCE $(ECO_TIMING)
	@$(STAMP) $@ '$(ECO_FIX_SETTINGS)' $(ECO_FIX_FILES) $(ECO_TIMING)
$(ECO_FIX): $(BUILD)/stamps/eco_fix.hash
	ECO_FIX_BALANCE=1 ECO_FIX_ROOM=0 ECO_FIX_INPUT=10_eco_timing ECO_FIX_STAGE=10_eco_fix $(RUN) eco_fix flow/eco_fix.sh
	cat $(BUILD)/reports/10_eco_fix.summary.txt

# Second closing round on the first one's result
# A round repairs on the extraction but knows the nets that it changes only by their placement estimate, and it
# routes only those nets, so what it leaves open is what its own changes routed worse than estimated. The second
# round repairs that on the first round's extraction, with every other wire kept.
$(BUILD)/stamps/eco_fix_2.hash: FORCE $(ECO_FIX)
	@$(STAMP) $@ '$(ECO_FIX_SETTINGS)' $(ECO_FIX_FILES) $(ECO_FIX)
$(ECO_FIX_2): $(BUILD)/stamps/eco_fix_2.hash
	ECO_FIX_BALANCE=1 ECO_FIX_ROOM=0 ECO_FIX_INPUT=10_eco_fix ECO_FIX_STAGE=10_eco_fix_2 $(RUN) eco_fix_2 flow/eco_fix.sh
	cat $(BUILD)/reports/10_eco_fix_2.summary.txt

# Third closing round on the second one's result
# On run S the first round took setup at slow from -0.384 to -0.337 ns and the second from -0.337 to -0.126 ns on the
# flow's extraction, each after its repair had estimated about +0.07 ns (runs/run_s.rst).
$(BUILD)/stamps/eco_fix_3.hash: FORCE $(ECO_FIX_2)
	@$(STAMP) $@ '$(ECO_FIX_SETTINGS)' $(ECO_FIX_FILES) $(ECO_FIX_2)
$(ECO_FIX_3): $(BUILD)/stamps/eco_fix_3.hash
	ECO_FIX_BALANCE=0 ECO_FIX_ROOM=0 ECO_FIX_INPUT=10_eco_fix_2 ECO_FIX_STAGE=10_eco_fix_3 $(RUN) eco_fix_3 flow/eco_fix.sh
	cat $(BUILD)/reports/10_eco_fix_3.summary.txt

# Fourth closing round on the third one's result
# On run T the third round took setup at slow from -0.126 to -0.034 ns on the flow's extraction, one endpoint, after
# an estimate of +0.101 ns (runs/run_s.rst).
$(BUILD)/stamps/eco_fix_4.hash: FORCE $(ECO_FIX_3)
	@$(STAMP) $@ '$(ECO_FIX_SETTINGS)' $(ECO_FIX_FILES) $(ECO_FIX_3)
$(ECO_FIX_4): $(BUILD)/stamps/eco_fix_4.hash
	ECO_FIX_BALANCE=0 ECO_FIX_ROOM=1 ECO_FIX_INPUT=10_eco_fix_3 ECO_FIX_STAGE=10_eco_fix_4 $(RUN) eco_fix_4 flow/eco_fix.sh
	cat $(BUILD)/reports/10_eco_fix_4.summary.txt

# Slow-net round on the fourth closing round's result
# The closing rounds keep every net of more than ECO_FIX_KEEP_LOADS loads and buffer only nets of at most
# ECO_FIX_SLOW_NET_LOADS loads; a net in between that the last full route detoured keeps its slow edge (run W's
# scan-enable nets, runs/run_w.rst). This round splits or repeats such nets and routes only what it changed.
ECO_NETS := $(BUILD)/10_eco_nets.odb
ECO_NETS_FILES := flow/eco_round.sh flow/eco_nets.tcl flow/decap_room.tcl flow/eco_fix_route.tcl \
	flow/eco_fix_report.tcl flow/eco_procs.tcl flow/clock_slew.tcl flow/channels.tcl flow/corners.tcl $(COMMON) \
	$(TIMING_INPUTS) constraints/shift.sdc
.PHONY: eco-nets
eco-nets: $(ECO_NETS)
$(BUILD)/stamps/eco_nets.hash: FORCE $(ECO_FIX_4)
	@$(STAMP) $@ '$(ECO_FIX_SETTINGS)' $(ECO_NETS_FILES) $(ECO_FIX_4)
$(ECO_NETS): $(BUILD)/stamps/eco_nets.hash
	ECO_FIX_INPUT=10_eco_fix_4 ECO_FIX_STAGE=10_eco_nets $(RUN) eco_nets flow/eco_round.sh flow/eco_nets.tcl
	cat $(BUILD)/reports/10_eco_nets.summary.txt

# Clock trim on the slow-net round's result
# A useful-skew buffer of the first ECO round can end up setting the latest sink once the later routes have moved the
# tree. Such a buffer is taken out where its registers' setup and hold allow (flow/clock_trim.tcl), and only the
# net that it drove from is routed again.
export CLOCK_TRIM_SKEW_NS := 0.57
export CLOCK_TRIM_SETUP_MARGIN_NS := 0.1
CLOCK_TRIM := $(BUILD)/10_clock_trim.odb
CLOCK_TRIM_FILES := flow/eco_round.sh flow/clock_trim.tcl flow/eco_fix_route.tcl flow/eco_fix_report.tcl \
	flow/eco_procs.tcl flow/channels.tcl flow/corners.tcl $(COMMON) $(TIMING_INPUTS) constraints/shift.sdc
.PHONY: clock-trim
clock-trim: $(CLOCK_TRIM)
$(BUILD)/stamps/clock_trim.hash: FORCE $(ECO_NETS)
	@$(STAMP) $@ '$(ECO_FIX_SETTINGS) CLOCK_TRIM_SKEW_NS CLOCK_TRIM_SETUP_MARGIN_NS' $(CLOCK_TRIM_FILES) $(ECO_NETS)
$(CLOCK_TRIM): $(BUILD)/stamps/clock_trim.hash
	ECO_FIX_INPUT=10_eco_nets ECO_FIX_STAGE=10_clock_trim $(RUN) clock_trim flow/eco_round.sh flow/clock_trim.tcl
	cat $(BUILD)/reports/10_clock_trim.summary.txt
