# ============================================================================
# backend.mk  Clock tree, routing, finish and GDS stages
# ============================================================================

# Each back-end stage sees only its own section of the back-end settings,
# which are split like the front end's.
$(BUILD_DIR)/settings/backend_%.tcl: flow/backend_settings.tcl FORCE
	@mkdir -p $(@D)
	@awk -v want='$*' ' \
	    /^# =+$$/ { rule = !rule; next } \
	    rule { title = tolower($$2); next } \
	    title == "common" || title == want' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

backend_settings = $(call sum,$(BUILD_DIR)/settings/backend_$(1).tcl)

BACKEND_COMMON := flow/views.tcl constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc

# ============================================================================
# Stages
# ============================================================================
$(BUILD_DIR)/5_cts.odb: $(call sum,$(BUILD_DIR)/4_place.odb flow/cts.tcl flow/clock_regions.tcl $(BACKEND_COMMON)) \
                        $(call settings,placement) $(call backend_settings,clock)
	$(call run,5_cts,$(OPENROAD) flow/cts.tcl)

$(BUILD_DIR)/5_1_groute.odb: $(call sum,$(BUILD_DIR)/5_cts.odb flow/route.tcl flow/clock_regions.tcl $(BACKEND_COMMON)) \
                             $(call settings,placement) $(call backend_settings,routing)
	$(call run,5_1_groute,ROUTE_STEP=global $(OPENROAD) flow/route.tcl)

$(BUILD_DIR)/5_2_route.odb: $(call sum,$(BUILD_DIR)/5_1_groute.odb flow/route.tcl flow/clock_regions.tcl $(BACKEND_COMMON)) \
                            $(call settings,placement) $(call backend_settings,routing)
	$(call run,5_2_route,ROUTE_STEP=detailed $(OPENROAD) flow/route.tcl)

# Two rounds of repair on extracted wires. The second sees the wires of the
# nets that the first added or rerouted, which had no parasitics then.
ECO_SETTINGS := $(call settings,placement) $(call backend_settings,routing) \
                $(call backend_settings,eco) $(call backend_settings,finish)

$(BUILD_DIR)/5_3_eco.odb: $(call sum,$(BUILD_DIR)/5_2_route.odb flow/eco.tcl flow/extract.tcl $(BACKEND_COMMON)) \
                          $(ECO_SETTINGS)
	$(call run,5_3_eco_extract,ECO_IN=5_2_route ECO_OUT=5_3_eco ECO_STEP=extract $(OPENROAD) flow/eco.tcl)
	$(call run,5_3_eco,ECO_IN=5_2_route ECO_OUT=5_3_eco ECO_STEP=repair $(OPENROAD) flow/eco.tcl)

$(BUILD_DIR)/5_4_eco.odb: $(call sum,$(BUILD_DIR)/5_3_eco.odb flow/eco.tcl flow/extract.tcl $(BACKEND_COMMON)) \
                          $(ECO_SETTINGS)
	$(call run,5_4_eco_extract,ECO_IN=5_3_eco ECO_OUT=5_4_eco ECO_STEP=extract $(OPENROAD) flow/eco.tcl)
	$(call run,5_4_eco,ECO_IN=5_3_eco ECO_OUT=5_4_eco ECO_STEP=repair $(OPENROAD) flow/eco.tcl)

$(BUILD_DIR)/6_final.odb: $(call sum,$(BUILD_DIR)/5_4_eco.odb flow/finish.tcl flow/extract.tcl $(BACKEND_COMMON)) \
                          $(call settings,common) $(call backend_settings,finish)
	$(call run,6_final,$(OPENROAD) flow/finish.tcl)
	$(call run,6_final_func,FINISH_STEP=func $(OPENROAD) flow/finish.tcl)
	$(call run,6_final_shift,FINISH_STEP=shift $(OPENROAD) flow/finish.tcl)

# Written by the finish stage beside its database
$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.odb ;

$(BUILD_DIR)/6_final.gds: $(call sum,$(BUILD_DIR)/6_final.odb flow/gds.py)
	$(call run,6_gds,$(KLAYOUT) -zz -r flow/gds.py -rd build_dir=$(BUILD_DIR))

# Picture of the routed block for the README, 800 pixels wide
$(BUILD_DIR)/6_final.png: $(BUILD_DIR)/6_final.def flow/layout_image.py
	$(KLAYOUT) -zz -r flow/layout_image.py -rd def_file=$< -rd png_file=$@ \
	    -rd width=800 -rd routed=1

# ============================================================================
# Shortcuts
# ============================================================================
cts:    $(BUILD_DIR)/5_cts.odb
groute: $(BUILD_DIR)/5_1_groute.odb
route:  $(BUILD_DIR)/5_2_route.odb
eco:    $(BUILD_DIR)/5_4_eco.odb
final:  $(BUILD_DIR)/6_final.odb
gds:    $(BUILD_DIR)/6_final.gds
image-final: $(BUILD_DIR)/6_final.png

.PHONY: cts groute route eco final gds image-final
