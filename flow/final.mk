# ============================================================================
# final.mk  Patched RTL copy of the final revision
# ============================================================================

FINAL_PATCH := $(CURDIR)/eco/final_interpolation.patch
FINAL_DIR   := $(CURDIR)/build/$(DESIGN)_final

# Every base file, and every file that the patch creates
FINAL_NAMES := $(notdir $(wildcard $(CURDIR)/rtl/*.sv)) \
               $(shell sed -n 's|^+++ b/rtl/\([^[:space:]]*\).*|\1|p' $(FINAL_PATCH) 2>/dev/null)
FINAL_RTL   := $(sort $(addprefix $(FINAL_DIR)/rtl/,$(FINAL_NAMES)))

# The copy is made afresh and patched in a scratch folder, then moved in,
# so a patch that fails to apply leaves no half-patched copy behind.
$(FINAL_DIR)/rtl/.patched: $(wildcard $(CURDIR)/rtl/*.sv) $(FINAL_PATCH)
	@rm -rf $(FINAL_DIR)/rtl.new
	@mkdir -p $(FINAL_DIR)/rtl.new/rtl
	cp $(CURDIR)/rtl/*.sv $(FINAL_DIR)/rtl.new/rtl/
	patch -p1 --no-backup-if-mismatch -s -d $(FINAL_DIR)/rtl.new < $(FINAL_PATCH)
	@rm -rf $(FINAL_DIR)/rtl
	@mv $(FINAL_DIR)/rtl.new/rtl $(FINAL_DIR)/rtl
	@rmdir $(FINAL_DIR)/rtl.new
	@touch $@

$(FINAL_RTL): $(FINAL_DIR)/rtl/.patched ;

final-rtl: $(FINAL_DIR)/rtl/.patched

.PHONY: final-rtl

# ============================================================================
# Macro placement against the base
# ============================================================================
BASE_FINAL_DB     := $(CURDIR)/build/$(DESIGN)/6_final.odb
FINAL_REVISION_DB := $(BUILD_DIR)/6_final.odb

check-macro-match:
	BASE_DB=$(BASE_FINAL_DB) FINAL_DB=$(FINAL_REVISION_DB) $(OPENROAD) scripts/check_macro_match.tcl

# The same check on a copy with one macro moved by one site must fail.
check-macro-match-fault:
	@mkdir -p $(BUILD_DIR)/fault
	FAULT_IN=$(FINAL_REVISION_DB) FAULT_OUT=$(BUILD_DIR)/fault/6_final.odb $(OPENROAD) tests/faults/move_hist_ram.tcl
	@if BASE_DB=$(BASE_FINAL_DB) FINAL_DB=$(BUILD_DIR)/fault/6_final.odb $(OPENROAD) scripts/check_macro_match.tcl \
	        > $(BUILD_DIR)/fault/check_macro_match.log 2>&1; then \
	    echo "check_macro_match passed a moved u_hist_ram1"; exit 1; \
	else \
	    grep "MISMATCH\|FAIL" $(BUILD_DIR)/fault/check_macro_match.log; \
	fi

.PHONY: check-macro-match check-macro-match-fault
