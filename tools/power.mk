POWER_DIR ?= $(BUILD)/power
# threads for each window, since the dwell and the dark window run side by side
POWER_THREADS ?= 2
POWER_DUMP ?= tb/power_dump.sv

BENCH_TOP := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['bench']['top'])")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")

# the final netlist with its parasitics once it exists, else the placed design
FINAL_NETLIST ?= $(BUILD)/final/$(TOP).v
FINAL_SPEF ?= $(BUILD)/final/$(TOP).spef
FINAL_DEF ?= $(BUILD)/final/$(TOP).def
PLACED_DB ?= $(BUILD)/detail_place/detail_place.odb
ifneq ($(wildcard $(FINAL_NETLIST)),)
ifneq ($(wildcard $(FINAL_SPEF)),)
POWER_DESIGN ?= $(FINAL_NETLIST)
POWER_SPEF ?= $(FINAL_SPEF)
else
POWER_DESIGN ?= $(firstword $(wildcard $(FINAL_DEF)) $(FINAL_NETLIST))
endif
else
POWER_DESIGN ?= $(PLACED_DB)
endif
POWER_SPEF ?=

# registers start at random, as in sign-off's gate-level runs, and the reset sets them
POWER_SIMULATE = $(SIMULATOR) sim --threads $(POWER_THREADS) -initreg random:1 $(SIM_MODELS) -nospecify

.PHONY: idle-power idle-power-bad

# $(call power_fail,NAME,MESSAGE)
power_fail = { echo "$(1): $(2)"; echo "$(1): 0 passed, 1 failed"; exit 1; }

# $(call power_window,DIR,DESIGN,SPEF,NETLIST,WINDOW,BOUNDS,FROM,TO[,SCRIPT]): the workload run up to the end
# of the window, its pin activity and its power, in a subshell that exits 1 on the first step that fails
power_window = \
  $(POWER_SIMULATE) $(4) $(BENCH_FILES) $(POWER_DUMP) --top $(BENCH_TOP) --top power_dump +test=workload \
    +activity_vcd=$(1)/$(5).nets.vcd +activity_from_ns=$(7) +activity_to_ns=$(8) > $(1)/$(5).sim.log 2>&1 || \
    { grep -v warning $(1)/$(5).sim.log | tail -n 5; echo "$(5) window: the run failed, see $(1)/$(5).sim.log"; exit 1; }; \
  python3 scripts/idle_power.py activity --log $(1)/workload.log --window-log $(1)/$(5).sim.log --bounds $(6) \
    --vcd $(1)/$(5).nets.vcd \
    --netlist $(4) --output $(1)/$(5).vcd > $(1)/$(5).activity.log 2>&1 || \
    { cat $(1)/$(5).activity.log; echo "$(5) window: no pin activity"; exit 1; }; \
  rm -f $(1)/$(5).nets.vcd; \
  POWER_DESIGN=$(2) POWER_SPEF=$(3) SDC=$(FUNC_SDC) ACTIVITY=$(1)/$(5).vcd POWER_REPORT=$(1)/$(5).json \
    $(LAYOUT) -exit -no_init -no_splash -threads $(POWER_THREADS) -log $(1)/$(5).power.log \
    $(or $(9),scripts/idle_power.tcl) \
    > /dev/null 2>&1 || { tail -n 20 $(1)/$(5).power.log; echo "$(5) window: no power report"; exit 1; }; \
  rm -f $(1)/$(5).vcd

# $(call idle_power,NAME,DIR,WINDOW_OPTIONS). The design is copied first, because a stage that runs
# meanwhile would otherwise give the analysis another netlist than the one simulated.
define idle_power
rm -rf $(2); mkdir -p $(2); \
for file in $(POWER_DESIGN) $(POWER_SPEF); do \
  cp $$file $(2)/ || $(call power_fail,$(1),$$file cannot be read); \
done; \
design=$(2)/$(notdir $(POWER_DESIGN)); spef=$(if $(POWER_SPEF),$(2)/$(notdir $(POWER_SPEF))); \
case $$design in \
  *.v) netlist=$$design; wires="no wires: pin loads alone" ;; \
  *) netlist=$(2)/simulated.v; wires="wires estimated from placement"; \
     IN_DESIGN=$$design OUT_NETLIST=$$netlist $(LAYOUT) -exit -no_init -no_splash -threads $(POWER_THREADS) \
       -log $$netlist.log scripts/write_netlist.tcl > /dev/null 2>&1 || \
       { tail -n 20 $$netlist.log; $(call power_fail,$(1),no netlist from $(POWER_DESIGN)); } ;; \
esac; \
[ -z "$$spef" ] || wires="extracted wires ($(POWER_SPEF))"; \
$(POWER_SIMULATE) $$netlist $(BENCH_FILES) --top $(BENCH_TOP) +test=workload > $(2)/workload.log 2>&1 || \
  { grep -v warning $(2)/workload.log | tail -n 5; $(call power_fail,$(1),the workload run failed on $$netlist); }; \
python3 scripts/idle_power.py windows --log $(2)/workload.log $(3) > $(2)/windows.txt || \
  { cat $(2)/windows.txt; $(call power_fail,$(1),no windows from $(2)/workload.log); }; \
pids=""; \
while read window bounds from to; do \
  ( $(call power_window,$(2),$$design,$$spef,$$netlist,$$window,$$bounds,$$from,$$to) ) & pids="$$pids $$!"; \
done < $(2)/windows.txt; \
status=0; for pid in $$pids; do wait $$pid || status=1; done; \
[ $$status -eq 0 ] || $(call power_fail,$(1),a window could not be measured); \
if python3 scripts/idle_power.py judge --dir $(2) --design $(POWER_DESIGN) --wires "$$wires"; then \
  echo "$(1): 1 passed, 0 failed"; \
else \
  echo "$(1): 0 passed, 1 failed"; exit 1; \
fi
endef

idle-power:
	@$(call idle_power,idle_power,$(POWER_DIR)/workload,)

# each case names other windows for the same run, and the check must refuse it on the ratio itself
idle-power-bad:
	@for case in tests/cases/idle_power/*.args; do \
	  name=$$(basename $$case .args); report=$(POWER_DIR)/bad/$$name.txt; mkdir -p $(POWER_DIR)/bad; \
	  if ( $(call idle_power,idle_power,$(POWER_DIR)/bad/$$name,$$(cat $$case)) ) > $$report 2>&1; then \
	    cat $$report; echo "$$case: passed, but must fail"; echo "idle_power_bad: 0 passed, 1 failed"; exit 1; \
	  fi; \
	  if ! grep -q '^FAIL ratio' $$report; then \
	    cat $$report; echo "$$case: failed for another reason than the ratio"; \
	    echo "idle_power_bad: 0 passed, 1 failed"; exit 1; \
	  fi; \
	  grep -E '^(window|dwell|dark|idle_power: dark|FAIL)' $$report; echo "$$case: refused as expected"; \
	done; \
	echo "idle_power_bad: 1 passed, 0 failed"

# one scan flop's internal power in laypnr and in OpenROAD, the engine of sign-off's power check, which
# count an input pin's conditional internal_power groups differently
.PHONY: power-groups
power-groups:
	@mkdir -p $(POWER_DIR)/groups
	@for engine in laypnr openroad; do \
	  case $$engine in \
	    laypnr) $(LAYOUT) -exit -no_init -no_splash scripts/power_groups.tcl ;; \
	    openroad) $(OPENROAD) -no_init -no_splash -exit scripts/power_groups.tcl ;; \
	  esac > $(POWER_DIR)/groups/$$engine.log 2>&1; \
	  echo $$engine; grep -A3 '^D and Q' $(POWER_DIR)/groups/$$engine.log || \
	    { tail -n 20 $(POWER_DIR)/groups/$$engine.log; exit 1; }; \
	done

# the dwell's power by unit, group, register, clock gate and net, on one layout by the router's engine and
# by sign-off's power check, whose run of the same layout is given (a whole run, or one with --only power)
POWER_TABLE_DIR ?= $(BUILD)/power_table
POWER_TABLE_NETLIST ?= $(BUILD)/strobe/final/$(TOP).v
POWER_TABLE_SPEF ?= $(BUILD)/strobe/final/$(TOP).spef
POWER_TABLE_SIGNOFF ?= $(BUILD)/signoff_strobe
POWER_TABLE_BENCH ?= $(BUILD)/strobe/source/tb
POWER_TABLE_LIBS = $(subst slow_1p08V_125C,typ_1p20V_25C,$(SLOW_LIB_FILES) $(SLOW_MACRO_LIB_FILES))
POWER_TABLE_SIGNOFF_FILES := report.json power/instances.tsv activity/activity.tcl parasitics/typ_1p20V_25C.spef

# the bench files that the design description names, from the given folder
power-table power-table-bad: BENCH_FILES := $(addprefix $(POWER_TABLE_BENCH)/,$(notdir $(BENCH_FILES)))
power-table power-table-bad: POWER_DUMP := $(POWER_TABLE_BENCH)/power_dump.sv

.PHONY: power-table power-table-bad

# $(call power_table_report,SIGNOFF_INSTANCES,OUTPUT): both engines' tables from the own engine's results
# in $(POWER_TABLE_DIR)/own and the sign-off run
power_table_report = python3 scripts/power_table.py --netlist $(POWER_TABLE_DIR)/own/$(notdir $(POWER_TABLE_NETLIST)) \
  --liberty $(POWER_TABLE_LIBS) --own $(POWER_TABLE_DIR)/own --own-spef $(POWER_TABLE_DIR)/own/$(notdir $(POWER_TABLE_SPEF)) \
  --signoff $(POWER_TABLE_SIGNOFF) $(if $(1),--signoff-instances $(1)) $(if $(POWER_TABLE_SPARES),--spares '$(POWER_TABLE_SPARES)') \
  --tsv $(2).tsv > $(2).rst

power-table:
	@own=$(POWER_TABLE_DIR)/own; rm -rf $$own; mkdir -p $$own; \
	for file in $(POWER_TABLE_NETLIST) $(POWER_TABLE_SPEF) $(BENCH_FILES) $(POWER_DUMP) \
	  $(addprefix $(POWER_TABLE_SIGNOFF)/,$(POWER_TABLE_SIGNOFF_FILES)); do \
	  test -r $$file || $(call power_fail,power_table,$$file cannot be read); \
	done; \
	cp $(POWER_TABLE_NETLIST) $(POWER_TABLE_SPEF) $$own/; \
	netlist=$$own/$(notdir $(POWER_TABLE_NETLIST)); spef=$$own/$(notdir $(POWER_TABLE_SPEF)); \
	$(POWER_SIMULATE) $$netlist $(BENCH_FILES) --top $(BENCH_TOP) +test=workload > $$own/workload.log 2>&1 || \
	  { grep -v warning $$own/workload.log | tail -n 5; $(call power_fail,power_table,the workload run failed on $$netlist); }; \
	python3 scripts/idle_power.py windows --log $$own/workload.log > $$own/windows.txt || \
	  { cat $$own/windows.txt; $(call power_fail,power_table,no windows from $$own/workload.log); }; \
	read window bounds from to < $$own/windows.txt; \
	( $(call power_window,$$own,$$netlist,$$spef,$$netlist,dwell,$$bounds,$$from,$$to,scripts/power_table.tcl) ) || \
	  $(call power_fail,power_table,the dwell could not be priced); \
	if $(call power_table_report,,$(POWER_TABLE_DIR)/power_table); then \
	  cat $(POWER_TABLE_DIR)/power_table.rst; echo "power_table: 1 passed, 0 failed"; \
	else \
	  cat $(POWER_TABLE_DIR)/power_table.rst; echo "power_table: 0 passed, 1 failed"; exit 1; \
	fi

# each case edits sign-off's instance table into that of another layout, which the table must refuse; it
# uses the own engine's results of the last power-table run
power-table-bad:
	@test -f $(POWER_TABLE_DIR)/own/dwell.instances.tsv || \
	  $(call power_fail,power_table_bad,no own results in $(POWER_TABLE_DIR)/own: run make power-table first)
	@for case in tests/cases/power_table/*/; do \
	  case=$${case%/}; name=$$(basename $$case); bad=$(POWER_TABLE_DIR)/bad/$$name; rm -rf $$bad; mkdir -p $$bad; \
	  awk -F'\t' 'NR == FNR { if ($$1 == "-") drop[$$2] = 1; else { sub(/^[+]\t/, ""); add[++count] = $$0 }; next } \
	    !($$1 in drop) { print } END { for (row = 1; row <= count; row++) print add[row] }' \
	    $$case/edits.tsv $(POWER_TABLE_SIGNOFF)/power/instances.tsv > $$bad/instances.tsv || \
	    $(call power_fail,power_table_bad,$$case cannot be applied to $(POWER_TABLE_SIGNOFF)/power/instances.tsv); \
	  if $(call power_table_report,$$bad/instances.tsv,$$bad/power_table); then \
	    echo "$$case: passed, but must fail"; echo "power_table_bad: 0 passed, 1 failed"; exit 1; \
	  fi; \
	  if ! grep -q "^$$(cat $$case/refused)" $$bad/power_table.rst; then \
	    tail -n 5 $$bad/power_table.rst; echo "$$case: refused for another reason than $$(cat $$case/refused)"; \
	    echo "power_table_bad: 0 passed, 1 failed"; exit 1; \
	  fi; \
	  grep '^FAIL' $$bad/power_table.rst; echo "$$case: refused as expected"; \
	done; \
	echo "power_table_bad: 1 passed, 0 failed"
