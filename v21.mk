# release 2.1's patches: eco/v21_*.patch applied to a copy of release 1.3's patched RTL, bench and model
# (which release 2.0 builds). Release 2.2 builds on this copy. Release 2.1's own layout, a metal-only ECO
# on release 2.0's final routed database with spare cells of its base layers (eco/v21_eco.mk,
# flow/v21_eco.tcl, eco/v21_wiring.tcl), is no longer part of the build: release 2.2 is a new layout in the
# same outline and pins, and the ECO's make rules, checks and sign-off run at commit a8322ff.

V21 := build/v21
V21_SOURCE := $(V21)/source
V21_DESIGN := $(V21)/design.json
V21_STAMPS := $(V21)/stamps
V21_PATCHES := $(sort $(wildcard eco/v21_*.patch))
V21_BENCH_DIR := $(V21_SOURCE)/tb
V21_PICTURE := doc/figures/v21_eco.png
V21_MAKE = $(MAKE) BUILD=$(V21) DESIGN_JSON=$(V21_DESIGN) FLOW_VARIANT=v21

.PHONY: v21-source v21-synth

# patched copy: release 1.3's copy (the strobe ECO's and release 1.3's patches), then release 2.1's
$(V21_STAMPS)/v21_source: FORCE
	@$(call stamp,$(wildcard rtl/* tb/* model/*) design.json $(STROBE_PATCHES) $(LP_PATCHES) $(V21_PATCHES) \
	  scripts/eco_design.py,)

$(V21_DESIGN): $(V21_STAMPS)/v21_source $(LP_DESIGN)
	@echo "[v21 source]"
	@rm -rf $(V21_SOURCE) && mkdir -p $(V21_SOURCE)
	@cp -r $(LP_SOURCE)/rtl $(LP_SOURCE)/tb $(LP_SOURCE)/design.json $(V21_SOURCE)/
	@cp -r model $(V21_SOURCE)/
	@for patch in $(V21_PATCHES); do patch --quiet --forward -p1 -d $(V21_SOURCE) < $$patch || exit 1; done
	@python3 scripts/eco_design.py --design $(V21_SOURCE)/design.json --prefix $(V21_SOURCE) --output $@

v21-source: $(V21_DESIGN)

# release 2.1's model regenerates every case of the vectors, its own FIFO case among them, exactly as
# committed; the model writes beside its own folder, so it runs from a copy
V21_VECTORS := $(V21)/vectors

.PHONY: v21-vectors-check
v21-vectors-check: $(V21_DESIGN)
	@rm -rf $(V21_VECTORS) && mkdir -p $(V21_VECTORS)/tests/cases
	@cp -r $(V21_SOURCE)/model $(V21_VECTORS)/
	@python3 $(V21_VECTORS)/model/make_cases.py > $(V21_VECTORS)/make_cases.log 2>&1 || \
	  { tail -20 $(V21_VECTORS)/make_cases.log; echo "v21_vectors: 0 passed, 1 failed"; exit 1; }
	@test -d $(V21_VECTORS)/tests/cases/v21_fifo || { echo "v21_vectors: no v21_fifo case"; \
	  echo "v21_vectors: 0 passed, 1 failed"; exit 1; }
	@failed=0; for case in $(V21_VECTORS)/tests/cases/*; do \
	  diff -r -q $$case tests/cases/$$(basename $$case) || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "v21_vectors: $$(ls $(V21_VECTORS)/tests/cases | wc -l) cases equal; 1 passed, 0 failed"; \
	else echo "v21_vectors: 0 passed, 1 failed"; exit 1; fi
