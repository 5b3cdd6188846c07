# ============================================================================
# layers.mk  Masks changed between the released and a changed GDS
# ============================================================================

# The released GDS is compared as it stands and is never rebuilt here.
check_layers = $(KLAYOUT) -zz -r scripts/check_gds_layers.py -rd released=$(1) -rd changed=$(2) -rd report=$(3)

check-layers: $(LAYERS_CHANGED)
	@mkdir -p $(REPORTS)
	$(call check_layers,$(LAYERS_RELEASED),$(LAYERS_CHANGED),$(REPORTS)/gds_layers.txt)

# The same check on a copy of the changed GDS with one GatPoly rectangle
# added must fail and name GatPoly alone, while the change's own metal and
# via layers still pass.
LAYERS_FAULT := $(BUILD_DIR)/fault/layers

check-layers-fault: $(LAYERS_CHANGED)
	@mkdir -p $(LAYERS_FAULT)
	$(KLAYOUT) -zz -r tests/faults/base_layer_change.py -rd source=$(LAYERS_CHANGED) \
	    -rd target=$(LAYERS_FAULT)/gatpoly.gds
	@if $(call check_layers,$(LAYERS_RELEASED),$(LAYERS_FAULT)/gatpoly.gds,$(LAYERS_FAULT)/gds_layers.txt) \
	        > $(LAYERS_FAULT)/check_gds_layers.log 2>&1; then \
	    echo "check_gds_layers passed an added GatPoly rectangle"; exit 1; \
	fi
	grep "^GatPoly\|^GDS LAYER CHECK" $(LAYERS_FAULT)/gds_layers.txt
	grep -q "^GDS LAYER CHECK FAIL: changes outside Metal1 to Metal5 and Via1 to Via4: GatPoly.drawing 5/0$$" \
	    $(LAYERS_FAULT)/gds_layers.txt

.PHONY: check-layers check-layers-fault
