# views of the final layout for chip integration, and the checks that sign-off does not make of them

.PHONY: handoff handoff-checks handoff-checks-bad handoff-lef-bad

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_CLOCK_PORTS := clk s_axi_aclk
HANDOFF_SUPPLY_LAYER := TopMetal1
# a run name given here wins over the last row of runs/signoff.csv
RUN ?=
# the sign-off configuration of the layout whose views are written
HANDOFF_CONFIG ?= signoff/$(TOP).toml

# The layout and the sign-off run are read as plain files by their absolute paths, so that make handoff
# never starts a stage of the flow. Run it after make signoff, or point SIGNOFF_OUT at a run of the same layout.
HANDOFF_FINAL = $(abspath $(BUILD)/final)
HANDOFF_SIGNOFF = $(abspath $(SIGNOFF_OUT))
HANDOFF_DB = $(HANDOFF_FINAL)/final.odb

corner_libs_slow_1p08V_125C = $(SLOW_LIB_FILES) $(SLOW_MACRO_LIB_FILES)
corner_libs_fast_1p32V_m40C = $(FAST_LIB_FILES) $(FAST_MACRO_LIB_FILES)
cell_lib_slow_1p08V_125C = $(SLOW_LIB_FILES)
cell_lib_fast_1p32V_m40C = $(FAST_LIB_FILES)

HANDOFF_LEF := $(HANDOFF)/$(TOP).lef
HANDOFF_NETLISTS := $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_pg.v
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_LATENCY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).clocks.txt)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)
# a layout with spare cells names them by pattern, and its views list them with their places
HANDOFF_SPARES ?=
HANDOFF_SPARES_USED ?=
HANDOFF_SPARE_LIST := $(if $(HANDOFF_SPARES),$(HANDOFF)/$(TOP)_spares.tsv)
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_LIBERTY) \
  $(HANDOFF_LATENCY) $(HANDOFF_SDC) $(HANDOFF_SPARE_LIST)

handoff: handoff-checks

# merged layout, as sign-off's DRC and LVS read it
$(HANDOFF)/$(TOP).gds: $(HANDOFF_FINAL)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP)_spares.tsv: $(HANDOFF)/$(TOP).v $(HANDOFF_FINAL)/$(TOP).def scripts/spares.py
	python3 scripts/spares.py check --pattern '$(HANDOFF_SPARES)' --lef $(SC_LEF) --netlist $< \
	  --def $(HANDOFF_FINAL)/$(TOP).def --list $@ $(if $(HANDOFF_SPARES_USED),--used $(HANDOFF_SPARES_USED))

# abstract and netlists in one session; the abstract then gets its antenna figures
$(HANDOFF_WORK)/abstract.lef $(HANDOFF_NETLISTS) &: $(HANDOFF_DB) flow/handoff_lef.tcl
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF)
	@echo "[handoff abstract and netlists]"
	@IN_DB=$(HANDOFF_DB) OUT_ABSTRACT=$(HANDOFF_WORK)/abstract.lef OUT_NETLIST=$(HANDOFF)/$(TOP).v \
	  OUT_PG_NETLIST=$(HANDOFF)/$(TOP)_pg.v $(call layout,flow/handoff_lef.tcl,$(HANDOFF_WORK)/abstract.log)

$(HANDOFF_LEF): $(HANDOFF_WORK)/abstract.lef $(HANDOFF_FINAL)/$(TOP).def scripts/handoff_lef.py scripts/handoff_readers.py
	python3 scripts/handoff_lef.py --abstract $< --def $(HANDOFF_FINAL)/$(TOP).def \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --supply-layer $(HANDOFF_SUPPLY_LAYER) --output $@

# parasitics of the sign-off run
$(HANDOFF)/$(TOP)_%.spef: $(HANDOFF_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(@D)
	cp $< $@

# the block's constraints without the driver of its ports, which the chip's own cells replace; the driver
# would otherwise count into every arc of the models
$(HANDOFF_WORK)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF_WORK)/%.sdc $(HANDOFF_DB) $(HANDOFF_SPEF) flow/handoff_sdc.tcl flow/corners.tcl
	@mkdir -p $(@D)
	@echo "[handoff constraints $*]"
	@IN_DB=$(HANDOFF_DB) SDC=$< OUT_SDC=$@ SLOW_SPEF=$(HANDOFF)/$(TOP)_slow_1p08V_125C.spef \
	  FAST_SPEF=$(HANDOFF)/$(TOP)_fast_1p32V_m40C.spef $(call layout,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log)

# timing models, each corner in a session of its own
define handoff_corner
$(HANDOFF)/$(TOP)_$(1).lib $(HANDOFF)/$(TOP)_$(1).clocks.txt &: $(HANDOFF_WORK)/func.sdc $(HANDOFF)/$(TOP)_$(1).spef \
  $(HANDOFF_DB) flow/handoff_liberty.tcl flow/corner_session.tcl
	@echo "[handoff timing model $(1)]"
	@IN_DB=$(HANDOFF_DB) CORNER=$(1) CORNER_LIB_FILES="$(corner_libs_$(1))" SPEF=$(HANDOFF)/$(TOP)_$(1).spef \
	  SDC=$(HANDOFF_WORK)/func.sdc OUT_LIB=$(HANDOFF)/$(TOP)_$(1).lib OUT_CLOCKS=$(HANDOFF)/$(TOP)_$(1).clocks.txt \
	  $$(call layout,flow/handoff_liberty.tcl,$(HANDOFF_WORK)/liberty_$(1).log)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --run "$(RUN)" --signoff $(HANDOFF_SIGNOFF) \
	  --layout $(HANDOFF_FINAL)/$(TOP).def --files $(HANDOFF_VIEWS)

# $(call handoff_budget_check,LIBERTY,CLOCKS,SDC,CELL_LIBERTY)
handoff_budget_check = python3 scripts/handoff_check_budgets.py --liberty $(1) --clocks $(2) --sdc $(3) \
  --limits signoff/$(TOP).limits.toml --config $(HANDOFF_CONFIG) --driver-liberty $(4)

# every check runs, and the target fails if any failed
handoff-checks: $(HANDOFF)/MANIFEST.txt
	@failed=0; \
	python3 scripts/handoff_check_lef.py --lef $(HANDOFF_LEF) --def $(HANDOFF_FINAL)/$(TOP).def \
	  --netlist $(HANDOFF)/$(TOP).v --top $(TOP) --supply-layer $(HANDOFF_SUPPLY_LAYER) \
	  --config $(HANDOFF_CONFIG) || failed=1; \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  python3 scripts/handoff_check_ports.py --liberty $(HANDOFF)/$(TOP)_$(corner).lib --netlist $(HANDOFF)/$(TOP).v \
	    --top $(TOP) --clocks $(HANDOFF_CLOCK_PORTS) || failed=1; \
	  $(call handoff_budget_check,$(HANDOFF)/$(TOP)_$(corner).lib,$(HANDOFF)/$(TOP)_$(corner).clocks.txt, \
	    $(HANDOFF)/$(TOP)_func.sdc,$(cell_lib_$(corner))) || failed=1;) \
	if [ $$failed -ne 0 ]; then echo "handoff: a check failed"; exit 1; fi; \
	echo "handoff: views in $(HANDOFF), every check passed"

# each check must refuse its bad input, and the manifest a sign-off run of another layout
HANDOFF_CASES := tests/cases/handoff

handoff-checks-bad:
	@mkdir -p $(HANDOFF_WORK)/bad
	@refuse() { name=$$1; shift; out=$(HANDOFF_WORK)/bad/$$name.txt; \
	  if "$$@" > $$out 2>&1; then echo "$$name: passed, but must fail"; cat $$out; return 1; fi; \
	  echo "$$name: refused as expected"; grep '^FAIL' $$out; }; \
	refuse lef python3 scripts/handoff_check_lef.py --lef $(HANDOFF_CASES)/block.lef --def $(HANDOFF_CASES)/block.def \
	  --netlist $(HANDOFF_CASES)/block.v --top $(TOP) --config $(HANDOFF_CONFIG) && \
	refuse ports python3 scripts/handoff_check_ports.py --liberty $(HANDOFF_CASES)/ports.lib \
	  --netlist $(HANDOFF_CASES)/block.v --top $(TOP) --clocks $(HANDOFF_CLOCK_PORTS) && \
	refuse budgets $(call handoff_budget_check,$(HANDOFF_CASES)/budgets.lib,$(HANDOFF_CASES)/budgets.clocks.txt, \
	  $(HANDOFF_CASES)/budgets.sdc,$(cell_lib_slow_1p08V_125C)) && \
	refuse manifest python3 scripts/handoff_manifest.py --folder $(HANDOFF_WORK)/bad --signoff $(HANDOFF_CASES)/signoff \
	  --layout $(HANDOFF_CASES)/block.def --files $(HANDOFF_CASES)/block.lef

# The LEF writer must refuse an abstract whose gate area by layer, read as the largest, is not its net's,
# for that pin alone and without writing, and must write the abstract that the case changes. Read as a sum,
# the changed figures would agree with the net and the unchanged ones would not.
HANDOFF_WRITER_CASE := $(HANDOFF_CASES)/lef_writer
HANDOFF_WRITER_WORK = $(HANDOFF_WORK)/lef_writer
handoff_write_lef = python3 scripts/handoff_lef.py --abstract $(1) --def $(HANDOFF_WRITER_CASE)/block.def --lef $(SC_LEF) \
  --supply-layer $(HANDOFF_SUPPLY_LAYER) --output $(2)

handoff-lef-bad:
	@$(call need_files,handoff_lef_bad,$(SC_LEF) $(addprefix $(HANDOFF_WRITER_CASE)/,block.def abstract.lef \
	  gate_area_by_layer.sed refused))
	@rm -rf $(HANDOFF_WRITER_WORK) && mkdir -p $(HANDOFF_WRITER_WORK)
	@work=$(HANDOFF_WRITER_WORK); \
	fail() { echo "$$1"; echo "handoff_lef_bad: 0 passed, 1 failed"; exit 1; }; \
	if ! $(call handoff_write_lef,$(HANDOFF_WRITER_CASE)/abstract.lef,$$work/good.lef) > $$work/good.txt 2>&1; then \
	  cat $$work/good.txt; fail "$(HANDOFF_WRITER_CASE)/abstract.lef: refused, but must be written"; \
	fi; \
	cat $$work/good.txt; \
	sed -f $(HANDOFF_WRITER_CASE)/gate_area_by_layer.sed $(HANDOFF_WRITER_CASE)/abstract.lef > $$work/abstract.lef; \
	! cmp -s $(HANDOFF_WRITER_CASE)/abstract.lef $$work/abstract.lef || fail "$(HANDOFF_WRITER_CASE)/gate_area_by_layer.sed changed nothing"; \
	if $(call handoff_write_lef,$$work/abstract.lef,$$work/bad.lef) > $$work/bad.txt 2>&1; then \
	  cat $$work/bad.txt; fail "$(HANDOFF_WRITER_CASE)/gate_area_by_layer.sed: passed, but must fail"; \
	fi; \
	if [ "$$(grep '^FAIL' $$work/bad.txt)" != "$$(cat $(HANDOFF_WRITER_CASE)/refused)" ] || [ -e $$work/bad.lef ]; then \
	  cat $$work/bad.txt; fail "$(HANDOFF_WRITER_CASE)/gate_area_by_layer.sed: refused for another reason than $$(cat $(HANDOFF_WRITER_CASE)/refused)"; \
	fi; \
	grep '^FAIL' $$work/bad.txt; echo "$(HANDOFF_WRITER_CASE)/gate_area_by_layer.sed: refused as expected"; \
	echo "handoff_lef_bad: 1 passed, 0 failed"
