# ============================================================================
# metal_eco.mk  Metal-only change with spare cells on the routed base
# ============================================================================

# Make never rebuilds the routed base for the change, which starts from the
# signed-off database as it stands.
ECO_BASE      ?= build/$(DESIGN)
METAL_ECO_DIR ?= build/$(DESIGN)_metal_eco

METAL_ECO_TARGETS := $(METAL_ECO_DIR)/6_final.odb $(METAL_ECO_DIR)/6_final.gds

$(METAL_ECO_TARGETS) $(METAL_ECO_DIR)/change.eco: LOGS    := $(METAL_ECO_DIR)/logs
$(METAL_ECO_TARGETS) $(METAL_ECO_DIR)/change.eco: REPORTS := $(METAL_ECO_DIR)/reports

# ============================================================================
# Stages
# ============================================================================
# The change file is copied into the folder, and the copy is rewritten only
# when its content changes. A later make without ECO_CHANGE then keeps the
# change already applied.
ifneq ($(ECO_CHANGE),)
$(METAL_ECO_DIR)/change.eco: $(ECO_CHANGE) FORCE
	@mkdir -p $(@D)
	@cp $< $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endif

$(METAL_ECO_DIR)/6_final.odb: $(METAL_ECO_DIR)/change.eco $(ECO_BASE)/6_final.odb flow/metal_eco.tcl \
                              flow/extract.tcl flow/settings.tcl flow/backend_settings.tcl $(BACKEND_COMMON)
	$(call run,6_metal_eco,BUILD_DIR=$(METAL_ECO_DIR) ECO_BASE_DIR=$(ECO_BASE) ECO_CHANGE=$< \
	    $(OPENROAD) flow/metal_eco.tcl)

# Written by the stage beside its database
$(METAL_ECO_DIR)/6_final.def $(METAL_ECO_DIR)/6_final.v: $(METAL_ECO_DIR)/6_final.odb ;

$(METAL_ECO_DIR)/6_final.gds: $(METAL_ECO_DIR)/6_final.odb flow/gds.py
	$(call run,6_metal_eco_gds,$(KLAYOUT) -zz -r flow/gds.py -rd build_dir=$(METAL_ECO_DIR))

metal-eco: $(METAL_ECO_TARGETS)
	@cat $(METAL_ECO_DIR)/reports/6_metal_eco.txt

# ============================================================================
# Checks
# ============================================================================
# The sign-off frozen check must fail on a copy of the ECO database with
# one spare resized, and name that spare.
METAL_ECO_FAULT := $(METAL_ECO_DIR)/fault

metal-eco-fault: $(METAL_ECO_DIR)/6_final.odb
	@mkdir -p $(METAL_ECO_FAULT)
	FAULT_IN=$< FAULT_OUT=$(METAL_ECO_FAULT)/6_final.odb $(OPENROAD) tests/faults/resize_spare.tcl
	@status=0; \
	signoff run signoff/$(DESIGN)_metal_eco.toml --only frozen -j 4 \
	    -D base=$(ECO_BASE) -D database=$(METAL_ECO_FAULT)/6_final.odb \
	    --out build/signoff/metal_eco_fault > $(METAL_ECO_FAULT)/signoff.log 2>&1 || status=$$?; \
	cat $(METAL_ECO_FAULT)/signoff.log; \
	if [ $$status -ne 1 ]; then echo "signoff exited with $$status on a resized spare"; exit 1; fi
	grep -q "^FAIL *frozen" $(METAL_ECO_FAULT)/signoff.log
	grep -q "fail base_layers: .*spare_y02_x06_bigbuf0" $(METAL_ECO_FAULT)/signoff.log

.PHONY: metal-eco metal-eco-fault
