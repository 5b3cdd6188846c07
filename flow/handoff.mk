# ============================================================================
# handoff.mk  Hand-off views of the routed block
# ============================================================================

VIEWS        := $(BUILD_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift

# The typical corner takes the nominal extraction, the others its scaled copies
view_spef = $(BUILD_DIR)/6_final$(if $(filter typical,$(1)),,_$(1)).spef

FINAL_VIEWS := $(VIEWS)/$(DESIGN).gds \
               $(VIEWS)/$(DESIGN).v \
               $(VIEWS)/$(DESIGN)_pg.v \
               $(VIEWS)/$(DESIGN).lef \
               $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) \
               $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
               $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) \
               $(VIEWS)/$(DESIGN)_pins.txt

FINAL_DB := $(call sum,$(BUILD_DIR)/6_final.odb flow/handoff.tcl flow/views.tcl)

# ============================================================================
# Views
# ============================================================================
$(VIEWS)/$(DESIGN).gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_%.spef: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(call view_spef,$*) $@

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v $(VIEWS)/$(DESIGN).lef &: $(FINAL_DB)
	$(call run,7_views_layout,HANDOFF_STEP=layout $(OPENROAD) flow/handoff.tcl)

$(VIEWS)/$(DESIGN)_%.sdc: $(FINAL_DB) $(call sum,$(SDC))
	$(call run,7_views_sdc_$*,HANDOFF_STEP=sdc HANDOFF_MODE=$* $(OPENROAD) flow/handoff.tcl)

# One session a corner, each with only its own Liberty and parasitics
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_func.sdc $(FINAL_DB)
	$(call run,7_views_model_$*,HANDOFF_STEP=model HANDOFF_CORNER=$* $(OPENROAD) flow/handoff.tcl)

$(VIEWS)/$(DESIGN)_pins.txt: $(VIEWS)/$(DESIGN)_func.sdc $(call sum,$(BUILD_DIR)/6_final.odb scripts/write_pin_file.tcl)
	$(call run,7_views_pins,PIN_DB=$(BUILD_DIR)/6_final.odb PIN_SDC=$< PIN_OUT=$@ \
	    $(OPENROAD) scripts/write_pin_file.tcl)

views: $(FINAL_VIEWS) check-handoff
	@ls -l $(FINAL_VIEWS)

# ============================================================================
# Checks
# ============================================================================
HANDOFF_CHECKED := $(BUILD_DIR)/6_final.def $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pins.txt

check-handoff: $(HANDOFF_CHECKED)
	tclsh scripts/check_handoff.tcl $^

# The same check on copies with one pin moved, in the abstract and then in
# the pin file, must fail on that pin each time.
HANDOFF_FAULT := $(BUILD_DIR)/fault/handoff

check-handoff-fault: $(HANDOFF_CHECKED)
	@mkdir -p $(HANDOFF_FAULT)
	awk '$$0 == "  PIN pix_valid" { found = 1 } \
	     found && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; $$0 = "        " $$0; found = 0 } { print }' \
	    $(VIEWS)/$(DESIGN).lef > $(HANDOFF_FAULT)/$(DESIGN).lef
	awk '$$1 == "evt_tlast" { $$8 = sprintf("%.3f", $$8 + 5.04) } { print }' \
	    $(VIEWS)/$(DESIGN)_pins.txt > $(HANDOFF_FAULT)/$(DESIGN)_pins.txt
	@if tclsh scripts/check_handoff.tcl $(BUILD_DIR)/6_final.def $(HANDOFF_FAULT)/$(DESIGN).lef \
	        $(VIEWS)/$(DESIGN)_pins.txt > $(HANDOFF_FAULT)/abstract.log 2>&1; then \
	    echo "check_handoff passed a moved pix_valid in the abstract"; exit 1; \
	fi
	grep -A1 "^FAIL" $(HANDOFF_FAULT)/abstract.log
	grep -q "^ *pix_valid: LEF" $(HANDOFF_FAULT)/abstract.log
	@if tclsh scripts/check_handoff.tcl $(BUILD_DIR)/6_final.def $(VIEWS)/$(DESIGN).lef \
	        $(HANDOFF_FAULT)/$(DESIGN)_pins.txt > $(HANDOFF_FAULT)/pins.log 2>&1; then \
	    echo "check_handoff passed a moved evt_tlast in the pin file"; exit 1; \
	fi
	grep -A1 "^FAIL" $(HANDOFF_FAULT)/pins.log
	grep -q "^ *evt_tlast: file" $(HANDOFF_FAULT)/pins.log

.PHONY: check-handoff check-handoff-fault
