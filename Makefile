# ============================================================================
# Makefile  Implementation flow of ddc_channel
# ============================================================================

DESIGN    := ddc_channel

# The base revision is built from rtl/, the final revision from a copy of it
# with the patch in eco/ applied (flow/final.mk).
# BUILD_DIR is exported to the stage scripts, so a sub-make of the other
# revision sets it again unless it was given on the command line.
REVISION  ?= base
ifeq ($(REVISION),final)
REVISION_DIR := $(CURDIR)/build/$(DESIGN)_final
RTL_FILES    ?= $(FINAL_RTL)
CONFIG       := signoff/$(DESIGN)_final.toml
else
REVISION_DIR := $(CURDIR)/build/$(DESIGN)
RTL_FILES    ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
CONFIG       := signoff/$(DESIGN).toml
endif

# A metal-only change (flow/change.mk) is built beside its revision, from
# that revision's routed database.
CHANGE       ?=
RELEASED_DIR := $(REVISION_DIR)
ifneq ($(CHANGE),)
REVISION_DIR  := $(REVISION_DIR)_$(CHANGE)
CONFIG        := $(basename $(CONFIG))_$(CHANGE).toml
ECO_BASE      := $(RELEASED_DIR)
METAL_ECO_DIR := $(REVISION_DIR)
ECO_CHANGE    := eco/metal/$(CHANGE)_$(REVISION).eco
ifneq ($(origin RTL_FILES),command line)
RTL_FILES      = $(CHANGE_RTL)
endif
endif

ifneq ($(origin BUILD_DIR),command line)
BUILD_DIR := $(REVISION_DIR)
endif

YOSYS     ?= yosys
OPENROAD  ?= openroad -no_splash -exit
KLAYOUT   ?= klayout

SUMS      := $(BUILD_DIR)/sums
LOGS      := $(BUILD_DIR)/logs
REPORTS   := $(BUILD_DIR)/reports

export BUILD_DIR REVISION

include flow/final.mk
include flow/change.mk

# A stage depends on the checksums of its inputs, and a checksum file is only
# rewritten when the content changes, so a touched but unchanged file, or a
# stage that writes the same result again, restarts nothing downstream.
sum = $(foreach file,$(1),$(SUMS)$(abspath $(file)).md5)

$(SUMS)/%.md5: /% FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each stage sees only its own section of the settings, and the common one.
$(BUILD_DIR)/settings/%.tcl: flow/settings.tcl FORCE
	@mkdir -p $(@D)
	@awk -v want='$*' ' \
	    /^# =+$$/ { rule = !rule; next } \
	    rule { title = tolower($$2); next } \
	    title == "common" || title == want' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

settings = $(call sum,$(BUILD_DIR)/settings/$(1).tcl $(BUILD_DIR)/settings/common.tcl)

# A stage's log and run time, and its exit code kept through the pipe.
define run
	@mkdir -p $(LOGS) $(REPORTS)
	@start=$$(date +%s); \
	set -o pipefail; $(2) 2>&1 | tee $(LOGS)/$(1).log && \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(REPORTS)/$(1).time
endef
SHELL := /bin/bash

# ============================================================================
# Stages
# ============================================================================
SDC := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc

$(BUILD_DIR)/1_synth.v: $(call sum,$(RTL_FILES) flow/synth.tcl) $(call settings,synthesis)
	$(call run,1_synth,$(YOSYS) -c flow/synth.tcl -- $@.tmp $(RTL_FILES))
	@mv $@.tmp $@

$(BUILD_DIR)/2_floorplan.odb: $(call sum,$(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/views.tcl flow/units.tcl) \
                              $(call settings,floorplan)
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD_DIR)/3_pdn.odb: $(call sum,$(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl flow/views.tcl) \
                        $(call settings,power)
	$(call run,3_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD_DIR)/3_1_spares.odb: $(call sum,$(BUILD_DIR)/3_pdn.odb flow/spares.tcl flow/spare_plan.tcl flow/views.tcl) \
                             $(call settings,spares)
	$(call run,3_1_spares,$(OPENROAD) flow/spares.tcl)

$(BUILD_DIR)/4_place.odb: $(call sum,$(BUILD_DIR)/3_1_spares.odb flow/place.tcl flow/scan_stitch.tcl flow/views.tcl $(SDC)) \
                          $(call settings,placement)
	$(call run,4_place,$(OPENROAD) flow/place.tcl)

# A change takes its routed database from the metal-only stage, not from
# the back-end stages.
ifeq ($(CHANGE),)
include flow/backend.mk
else
BACKEND_COMMON := flow/views.tcl $(SDC)
endif
include flow/handoff.mk
include flow/metal_eco.mk
include flow/layers.mk

# ============================================================================
# Checks and pictures
# ============================================================================
check-floorplan: $(BUILD_DIR)/4_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# The same check on a copy with one macro turned must fail.
check-floorplan-fault: $(BUILD_DIR)/4_place.odb
	@mkdir -p $(BUILD_DIR)/fault
	FAULT_IN=$< FAULT_OUT=$(BUILD_DIR)/fault/4_place.odb $(OPENROAD) tests/faults/turn_noise_ram.tcl
	@if CHECK_DB=$(BUILD_DIR)/fault/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(BUILD_DIR)/fault/check_floorplan.log 2>&1; then \
	    echo "check_floorplan passed a turned u_noise_ram"; exit 1; \
	else \
	    grep -i "noise_ram" $(BUILD_DIR)/fault/check_floorplan.log; \
	fi

# Spare islands on the final database, against the plan that placed them
SPARE_DB ?= $(BUILD_DIR)/6_final.odb

# A change's spares are taken as its change file connects them.
SPARE_CHANGE := $(if $(CHANGE),CHECK_CHANGE=$(ECO_CHANGE))

check-spares: $(SPARE_DB)
	CHECK_DB=$< $(SPARE_CHANGE) $(OPENROAD) scripts/check_spares.tcl

# The same check on copies with one spare moved, lost or rewired must fail.
SPARE_FAULTS := moved missing rewired

check-spares-fault: $(SPARE_DB)
	@mkdir -p $(BUILD_DIR)/fault
	@for kind in $(SPARE_FAULTS); do \
	    FAULT_KIND=$$kind FAULT_IN=$< FAULT_OUT=$(BUILD_DIR)/fault/spare_$$kind.odb \
	        $(OPENROAD) tests/faults/spare_faults.tcl > $(BUILD_DIR)/fault/spare_$$kind.log 2>&1 || exit 1; \
	    if CHECK_DB=$(BUILD_DIR)/fault/spare_$$kind.odb $(SPARE_CHANGE) $(OPENROAD) scripts/check_spares.tcl \
	            > $(BUILD_DIR)/fault/check_spares_$$kind.log 2>&1; then \
	        echo "check_spares passed a $$kind spare"; exit 1; \
	    fi; \
	    case $$kind in \
	        moved)   says="stands fixed where the plan" ;; \
	        missing) says="is present with its cell" ;; \
	        rewired) says="every spare input on its own tie" ;; \
	    esac; \
	    grep "^FAIL\|^      " $(BUILD_DIR)/fault/check_spares_$$kind.log; \
	    grep -q "^FAIL.*$$says" $(BUILD_DIR)/fault/check_spares_$$kind.log || exit 1; \
	done

# Clock insertion delay and skew of each region of the tree, on the final
# database and its extracted parasitics
clock-tree-report: $(BUILD_DIR)/6_final.odb
	$(OPENROAD) scripts/clock_tree_report.tcl

# Feed points of the IR analysis, where the chip's assumed TopMetal2 straps
# cross the block's TopMetal1 pins; the file is committed.
power-sources: $(BUILD_DIR)/4_place.odb
	SOURCES_DB=$< SOURCES_OUT=signoff/power_sources.toml $(OPENROAD) scripts/power_sources.tcl

check-scan: $(BUILD_DIR)/4_place.odb
	scripts/scan_shift_check $< $(REPORTS)/scan_chains.txt

check-reset: $(BUILD_DIR)/1_synth.v
	scripts/reset_xcheck $<

# rst_n keeps the noise table, so no clear arc may reach its macro's inputs.
check-table-reset: $(BUILD_DIR)/1_synth.v
	CHECK_NETLIST=$< sta -no_splash -exit scripts/table_reset_check.tcl

# APB writes cut by presetn at swept times, on the revision's RTL
PRESETN_RTL := $(dir $(firstword $(RTL_FILES)))

check-presetn: $(RTL_FILES)
	scripts/presetn_sweep $(PRESETN_RTL)

# The same sweep on a copy whose request bundle presetn resets again must
# fail, and name a write lost although presetn fell after its capture.
PRESETN_FAULT := $(BUILD_DIR)/fault/presetn

check-presetn-fault: $(RTL_FILES)
	@rm -rf $(PRESETN_FAULT)
	@mkdir -p $(PRESETN_FAULT)/rtl
	cp $(PRESETN_RTL)*.sv $(PRESETN_FAULT)/rtl/
	patch -p1 --no-backup-if-mismatch -s -d $(PRESETN_FAULT) < tests/faults/bundle_reset.patch
	@if scripts/presetn_sweep $(PRESETN_FAULT)/rtl > $(PRESETN_FAULT)/presetn_sweep.log 2>&1; then \
	    echo "presetn_sweep passed a request bundle reset by presetn"; exit 1; \
	fi
	grep "^VIOLATION\|^PRESETN SWEEP" $(PRESETN_FAULT)/presetn_sweep.log
	grep -q "^VIOLATION .*: not carried out, fall after clk edge c - 1" $(PRESETN_FAULT)/presetn_sweep.log

$(BUILD_DIR)/4_place.png: $(BUILD_DIR)/4_place.odb flow/layout_image.py
	$(KLAYOUT) -zz -r flow/layout_image.py \
	    -rd def_file=$(BUILD_DIR)/4_place.def -rd png_file=$@

$(REPORTS)/summary.txt: $(BUILD_DIR)/4_place.odb
	@cat $(REPORTS)/*.time $(REPORTS)/2_floorplan.txt $(REPORTS)/4_place.txt > $@
	@cat $@

# ============================================================================
# Shortcuts
# ============================================================================
synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn:       $(BUILD_DIR)/3_pdn.odb
spares:    $(BUILD_DIR)/3_1_spares.odb
place:     $(BUILD_DIR)/4_place.odb
image:     $(BUILD_DIR)/4_place.png
summary:   $(REPORTS)/summary.txt

# ============================================================================
# Continuous integration
# ============================================================================
SIGNOFF := signoff run $(CONFIG)

# The whole sign-off of release 1.2.1. Release 1.2's floorplans, which hold
# the pins, pin order and outline that release 1.2.1 keeps, are built from
# that release's commit for the frozen check. Both revisions are then built
# side by side to GDS and their hand-off views, and each is given the
# project's own checks and the sign-off command. The final revision's macro
# check reads the base's database, so both are built first. SIGNOFF_FLAGS
# may add --record.
RELEASE_CHANGE ?=
SIGNOFF_FLAGS  ?=
SIGNOFF_CORES  ?= 7

PREVIOUS_RELEASE := 435c3e9
PREVIOUS_DIR     := $(CURDIR)/build/release_1.2

signoff:
	$(MAKE) previous-floorplans
	$(MAKE) -j2 released-base released-final
	$(MAKE) -j2 signoff-base signoff-final

previous-floorplans:
	rm -rf $(PREVIOUS_DIR)
	mkdir -p $(PREVIOUS_DIR)
	git archive $(PREVIOUS_RELEASE) | tar -x -C $(PREVIOUS_DIR)
	$(MAKE) -C $(PREVIOUS_DIR) REVISION=base floorplan
	$(MAKE) -C $(PREVIOUS_DIR) REVISION=final floorplan

released-%:
	$(MAKE) REVISION=$* views

signoff-%:
	$(MAKE) REVISION=$* CHANGE=$(RELEASE_CHANGE) signoff-revision

# Own checks and sign-off of one revision, or of a metal-only change of it.
# A change keeps the scan chains that its revision's placement stitched and
# recorded.
SCAN_CHAINS := $(if $(CHANGE),$(RELEASED_DIR)/reports,$(REPORTS))/scan_chains.txt

signoff-revision: views $(BUILD_DIR)/1_synth.v
	CHECK_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) check-spares check-spares-fault
	scripts/reset_xcheck $(BUILD_DIR)/1_synth.v
	scripts/reset_xcheck $(BUILD_DIR)/6_final.v
	CHECK_NETLIST=$(BUILD_DIR)/1_synth.v sta -no_splash -exit scripts/table_reset_check.tcl
	CHECK_NETLIST=$(BUILD_DIR)/6_final.v sta -no_splash -exit scripts/table_reset_check.tcl
	scripts/scan_shift_check $(BUILD_DIR)/6_final.odb $(SCAN_CHAINS)
	$(OPENROAD) scripts/clock_tree_report.tcl
	$(MAKE) check-presetn check-presetn-fault
	$(if $(filter final,$(REVISION)),$(MAKE) check-macro-match check-macro-match-fault)
	$(if $(CHANGE),$(MAKE) check-layers check-layers-fault)
	$(SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

test:
	python3 model/test_model.py
	$(MAKE) REVISION=base CHANGE=$(RELEASE_CHANGE) test-function
	$(MAKE) REVISION=final CHANGE=$(RELEASE_CHANGE) test-function
	$(MAKE) REVISION=base test-layout
	$(MAKE) REVISION=final test-layout

# Function checks of one revision's RTL, with the release's change
test-function: $(RTL_FILES)
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_$(notdir $(BUILD_DIR))
	$(MAKE) check-presetn check-presetn-fault

# The flow through placement of one revision, which a metal-only change
# leaves as it is
test-layout: $(RTL_FILES)
	$(MAKE) place
	$(SIGNOFF) --early $(BUILD_DIR)/4_place.odb
	$(MAKE) check-floorplan check-floorplan-fault check-reset check-table-reset check-scan
	$(MAKE) check-spares check-spares-fault SPARE_DB=$(BUILD_DIR)/4_place.odb

clean:
	rm -rf $(BUILD_DIR)

FORCE:
.NOTINTERMEDIATE:
.PHONY: FORCE previous-floorplans synth floorplan pdn spares place image summary check-floorplan check-floorplan-fault \
        check-scan check-reset check-table-reset check-presetn check-presetn-fault check-spares check-spares-fault clock-tree-report power-sources signoff signoff-revision test test-function test-layout clean views
.DELETE_ON_ERROR:
