# Own layout and clock checks

# Databases
UTILIZATION_DB ?= $(BUILD)/2_floorplan.odb
CLOCK_TREE_DB ?= $(BUILD)/7_cts.odb
# Parasitics for the clock tree check, with % for the corner name (for example $(BUILD)/handoff/$(TOP)_%.spef);
# left empty, the check estimates them from placement
CLOCK_TREE_SPEF ?=
PLACED_DB ?= $(PLACED)
TRUNK_DB ?= $(BUILD)/9_route.odb
FINAL_DB ?= $(BUILD)/11_final.odb
BROKEN := $(BUILD)/broken
CORNERS := slow typical fast
CORNER_NAME_slow := ss_100C_1v60
CORNER_NAME_typical := tt_025C_1v80
CORNER_NAME_fast := ff_n40C_1v95

.PHONY: checks check-utilization check-gated-share check-clock-tree check-trunks check-demos \
	demo-utilization demo-gated-share demo-clock-tree demo-trunks

checks: check-utilization check-gated-share check-clock-tree check-trunks

# Starting utilization
check-utilization: $(UTILIZATION_DB)
	CHECK_DB=$< $(RUN) check_utilization $(OPENROAD) scripts/check_utilization.tcl

# Gated flops on the final database
check-gated-share: $(FINAL_DB)
	CHECK_DB=$< $(RUN) check_gated_share $(OPENROAD) scripts/check_gated_share.tcl

# Skew and insertion delay, one session a corner
# Every corner runs even after an earlier one misses, and the target fails at the end if any corner did not pass.
check-clock-tree: $(CLOCK_TREE_DB)
	status=0; \
	for corner in $(CORNERS); do \
	  rm -f $(BUILD)/logs/check_clock_tree_$$corner.log; \
	  $(MAKE) --no-print-directory check-clock-tree-$$corner || status=1; \
	done; \
	echo "check_clock_tree: corners"; \
	for corner in $(CORNERS); do \
	  grep -h '^check_clock_tree: \(PASS\|FAIL\) ' $(BUILD)/logs/check_clock_tree_$$corner.log 2>/dev/null \
	    | sed "s/^check_clock_tree: /check_clock_tree: $$corner /" \
	    || echo "check_clock_tree: $$corner FAIL no verdict in $(BUILD)/logs/check_clock_tree_$$corner.log"; \
	done; \
	if [ $$status -ne 0 ]; then echo "check_clock_tree: FAIL, a corner missed or could not be measured"; exit 1; fi; \
	echo "check_clock_tree: PASS at $(CORNERS)"

# Count a corner as met only by its PASS line, so that a session that ends early without a verdict fails
check-clock-tree-%: $(CLOCK_TREE_DB)
	$(if $(CLOCK_TREE_SPEF),$(if $(findstring %,$(CLOCK_TREE_SPEF)),,$(error CLOCK_TREE_SPEF needs % for the corner name)))
	CHECK_DB=$< CORNER=$* SPEF=$(subst %,$(CORNER_NAME_$*),$(CLOCK_TREE_SPEF)) $(RUN) check_clock_tree_$* $(OPENROAD) scripts/check_clock_tree.tcl
	grep -q '^check_clock_tree: PASS ' $(BUILD)/logs/check_clock_tree_$*.log

# Trunk layers and rule on the routed database
check-trunks: $(TRUNK_DB)
	CHECK_DB=$< $(RUN) check_trunks $(OPENROAD) scripts/check_trunks.tcl

# Failure demonstrations
# Each check runs on a broken copy or an input of the wrong stage and must fail with the expected line in its log,
# a line that its run on the clean input must not give.
check-demos: demo-utilization demo-gated-share demo-clock-tree demo-trunks

# Run a check on a clean and on a broken input, and stop unless only the broken one fails with the pattern
# Arguments: log name, script, clean database, broken database, pattern, settings
define expect_failure
	CHECK_DB=$(3) $(6) $(RUN) $(1)_clean $(OPENROAD) scripts/$(2).tcl || true
	if grep -q -e '$(5)' $(BUILD)/logs/$(1)_clean.log; then echo "demo: $(1) logs '$(5)' on the clean input too"; exit 1; fi
	if CHECK_DB=$(4) $(6) $(RUN) $(1) $(OPENROAD) scripts/$(2).tcl; then echo "demo: $(1) passed a broken input"; exit 1; fi
	grep -q -e '$(5)' $(BUILD)/logs/$(1).log || { echo "demo: $(1) failed without '$(5)'"; exit 1; }
	echo "demo: $(1) failed as expected"
endef

$(BROKEN):
	mkdir -p $@

# Remove the sine table macro, which frees its area and lowers the utilization
define REMOVE_MACRO
read_db $(UTILIZATION_DB)
odb::dbInst_destroy [[ord::get_db_block] findInst u_sine_table.u_macro]
write_db $(BROKEN)/no_macro.odb
endef

demo-utilization: $(UTILIZATION_DB) | $(BROKEN)
	$(file > $(BROKEN)/no_macro.tcl,$(REMOVE_MACRO))
	$(OPENROAD) $(BROKEN)/no_macro.tcl > $(BROKEN)/no_macro.log
	$(call expect_failure,demo_utilization,check_utilization,$(UTILIZATION_DB),$(BROKEN)/no_macro.odb,FAIL utilization)

# Clock the switch solver's flops straight from the clock port, bypassing their gates
define BYPASS_GATES
read_db $(FINAL_DB)
set block [ord::get_db_block]
set clock [[$$block findBTerm core_clk] getNet]
foreach inst [$$block getInsts] {
  if {![string match u_switch_solver.* [$$inst getName]]} continue
  set term [$$inst findITerm CLK]
  if {$$term eq "NULL"} continue
  $$term disconnect
  $$term connect $$clock
}
write_db $(BROKEN)/bypassed_gates.odb
endef

demo-gated-share: $(FINAL_DB) | $(BROKEN)
	$(file > $(BROKEN)/bypassed_gates.tcl,$(BYPASS_GATES))
	$(OPENROAD) $(BROKEN)/bypassed_gates.tcl > $(BROKEN)/bypassed_gates.log
	$(call expect_failure,demo_gated_share,check_gated_share,$(FINAL_DB),$(BROKEN)/bypassed_gates.odb,FAIL gated share)

# Slow down the last buffer of one host_clk branch with a delay cell, which breaks that clock's skew alone
define SLOW_BUFFER
read_db $(CLOCK_TREE_DB)
set net [[[ord::get_db_block] findBTerm host_clk] getNet]
set leaf NULL
while {$$net ne "NULL"} {
  set next NULL
  foreach term [$$net getITerms] {
    set inst [$$term getInst]
    if {![$$term isInputSignal] || ![string match *clkbuf_* [[$$inst getMaster] getName]]} continue
    set output [[$$inst findITerm X] getNet]
    if {$$output eq "NULL" || [llength [$$output getITerms]] < 2} continue
    set leaf $$inst
    set next $$output
    break
  }
  set net $$next
}
puts "slowed [$$leaf getName]"
$$leaf swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
write_db $(BROKEN)/slow_buffer.odb
endef

demo-clock-tree: $(CLOCK_TREE_DB) $(PLACED_DB) | $(BROKEN)
	$(file > $(BROKEN)/slow_buffer.tcl,$(SLOW_BUFFER))
	$(OPENROAD) $(BROKEN)/slow_buffer.tcl > $(BROKEN)/slow_buffer.log
	$(call expect_failure,demo_clock_tree,check_clock_tree,$(CLOCK_TREE_DB),$(BROKEN)/slow_buffer.odb,host_clk skew [0-9.]* insertion [0-9.]* (miss),CORNER=slow)
	$(call expect_failure,demo_clock_tree_placed,check_clock_tree,$(CLOCK_TREE_DB),$(PLACED_DB),no buffer between port and sinks,CORNER=slow)

# Drop the rule from the clock port net
define DROP_RULE
read_db $(TRUNK_DB)
set net [[[ord::get_db_block] findBTerm core_clk] getNet]
$$net setNonDefaultRule NULL
write_db $(BROKEN)/no_rule.odb
endef

# Add a met3 segment of default width to the host clock port net
define NARROW_SEGMENT
read_db $(TRUNK_DB)
set port [[ord::get_db_block] findBTerm host_clk]
set box [$$port getBBox]
set encoder [odb::dbWireEncoder]
$$encoder append [[$$port getNet] getWire]
$$encoder newPath [[ord::get_db_tech] findLayer met3] ROUTED
$$encoder addPoint [$$box xMin] [expr {[$$box yMin] - 20000}]
$$encoder addPoint [expr {[$$box xMin] + 5000}] [expr {[$$box yMin] - 20000}]
$$encoder end
write_db $(BROKEN)/narrow_segment.odb
endef

demo-trunks: $(TRUNK_DB) $(CLOCK_TREE_DB) | $(BROKEN)
	$(file > $(BROKEN)/no_rule.tcl,$(DROP_RULE))
	$(OPENROAD) $(BROKEN)/no_rule.tcl > $(BROKEN)/no_rule.log
	$(call expect_failure,demo_trunks,check_trunks,$(TRUNK_DB),$(BROKEN)/no_rule.odb,miss: core_clk has no non-default rule)
	$(file > $(BROKEN)/narrow_segment.tcl,$(NARROW_SEGMENT))
	$(OPENROAD) $(BROKEN)/narrow_segment.tcl > $(BROKEN)/narrow_segment.log
	$(call expect_failure,demo_trunks_narrow,check_trunks,$(TRUNK_DB),$(BROKEN)/narrow_segment.odb,miss: host_clk has 1 segments narrower than its rule)
	$(call expect_failure,demo_trunks_unrouted,check_trunks,$(TRUNK_DB),$(CLOCK_TREE_DB),the database is not routed)
