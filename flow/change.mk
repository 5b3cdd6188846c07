# ============================================================================
# change.mk  Metal-only change of a released revision
# ============================================================================

# With CHANGE set, the Makefile builds that change of the revision in a
# folder of its own. Its RTL is the revision's RTL with eco/CHANGE.patch
# applied, and its layout is the revision's routed database with
# eco/metal/CHANGE_REVISION.eco applied by the metal-only stage.
ifneq ($(CHANGE),)
CHANGE_PATCH  := $(CURDIR)/eco/$(CHANGE).patch
CHANGE_SOURCE := $(if $(filter final,$(REVISION)),$(FINAL_DIR)/rtl,$(CURDIR)/rtl)
CHANGE_NAMES  := $(notdir $(if $(filter final,$(REVISION)),$(FINAL_RTL),$(wildcard $(CURDIR)/rtl/*.sv))) \
                 $(shell sed -n 's|^+++ b/rtl/\([^[:space:]]*\).*|\1|p' $(CHANGE_PATCH) 2>/dev/null)
CHANGE_RTL    := $(sort $(addprefix $(REVISION_DIR)/rtl/,$(CHANGE_NAMES)))

# ============================================================================
# Patched RTL
# ============================================================================
# Made afresh in a scratch folder and moved in, as the final revision's copy
$(REVISION_DIR)/rtl/.patched: $(if $(filter final,$(REVISION)),$(FINAL_DIR)/rtl/.patched,$(wildcard $(CURDIR)/rtl/*.sv)) \
                              $(CHANGE_PATCH)
	@rm -rf $(REVISION_DIR)/rtl.new
	@mkdir -p $(REVISION_DIR)/rtl.new/rtl
	cp $(CHANGE_SOURCE)/*.sv $(REVISION_DIR)/rtl.new/rtl/
	patch -p1 --no-backup-if-mismatch -s -d $(REVISION_DIR)/rtl.new < $(CHANGE_PATCH)
	@rm -rf $(REVISION_DIR)/rtl
	@mv $(REVISION_DIR)/rtl.new/rtl $(REVISION_DIR)/rtl
	@rmdir $(REVISION_DIR)/rtl.new
	@touch $@

$(CHANGE_RTL): $(REVISION_DIR)/rtl/.patched ;

change-rtl: $(REVISION_DIR)/rtl/.patched

# ============================================================================
# Released GDS against the change
# ============================================================================
LAYERS_RELEASED := $(RELEASED_DIR)/6_final.gds
LAYERS_CHANGED  := $(BUILD_DIR)/6_final.gds

.PHONY: change-rtl
endif
