# Finishing, GDS and hand-off views

# Fill
export FILL_CELLS := sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
export DECAP_CELLS := sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
	sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
FINISH_SETTINGS := $(KIT_SETTINGS) FILL_CELLS DECAP_CELLS

# GDS
export CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export LAYER_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
GDS_SETTINGS := TOP TECH_LEF CELL_LEF SRAM_DIR SRAM_MACROS VIEWS CELL_GDS LAYER_TECH

# Hand-off views
# Extraction takes the foundry-correlated rules, max RC at the slow corner and min RC at the fast one.
export RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
export HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SETTINGS := $(KIT_SETTINGS) FAST_LIB TYPICAL_LIB RCX_DIR HANDOFF FILL_CELLS

KLAYOUT := klayout -zz -r
FINAL := $(BUILD)/11_final.odb
GDS := $(BUILD)/$(TOP).gds

.PHONY: finish gds handoff

finish: $(FINAL)
gds: $(GDS)
handoff: $(HANDOFF)/done

# Fill and final database
$(BUILD)/stamps/finish.hash: FORCE $(CLOCK_TRIM)
	@$(STAMP) $@ '$(FINISH_SETTINGS)' flow/finish.tcl $(COMMON) $(CLOCK_TRIM)
$(FINAL): $(BUILD)/stamps/finish.hash
	$(RUN) finish $(OPENROAD) flow/finish.tcl

# Stream out
$(BUILD)/stamps/gds.hash: FORCE $(FINAL)
	@$(STAMP) $@ '$(GDS_SETTINGS)' flow/gds.py $(BUILD)/11_final.def $(VIEW_FILES) $(CELL_GDS) $(LAYER_TECH)
$(GDS): $(BUILD)/stamps/gds.hash
	$(RUN) gds $(KLAYOUT) flow/gds.py

# Hand-off views
# Each corner gets its own session, because with several corners loaded the fast model takes the slow delays. To
# build the views of a copied database without its stages: make handoff BUILD=dir -o dir/11_final.odb -o dir/avesta_engine.gds
$(BUILD)/stamps/handoff.hash: FORCE $(FINAL) $(GDS)
	@$(STAMP) $@ '$(HANDOFF_SETTINGS)' flow/handoff.tcl $(COMMON) constraints/func.sdc constraints/shift.sdc \
	  constraints/grade.tcl $(VIEW_FILES) $(FINAL) $(GDS)
$(HANDOFF)/done: $(BUILD)/stamps/handoff.hash
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(GDS) $(HANDOFF)/
	VIEW=physical $(RUN) handoff_physical $(OPENROAD) flow/handoff.tcl
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW=model CORNER=$$corner $(RUN) handoff_$$corner $(OPENROAD) flow/handoff.tcl; \
	done
	for mode in $(HANDOFF_MODES); do \
	  VIEW=sdc MODE=$$mode $(RUN) handoff_sdc_$$mode $(OPENROAD) flow/handoff.tcl; \
	  VIEW=check_sdc MODE=$$mode $(RUN) handoff_check_sdc_$$mode $(OPENROAD) flow/handoff.tcl; \
	done
	VIEW=check_views $(RUN) handoff_check_views $(OPENROAD) flow/handoff.tcl
	cd $(HANDOFF) && sha256sum $(TOP)* > SHA256SUMS
	ls -l $(HANDOFF)
	touch $@
