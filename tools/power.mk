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

# $(call power_window,DIR,DESIGN,SPEF,NETLIST,WINDOW,BOUNDS,FROM,TO): the workload run up to the end of the
# window, its pin activity and its power, in a subshell that exits 1 on the first step that fails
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
    $(LAYOUT) -exit -no_init -no_splash -threads $(POWER_THREADS) -log $(1)/$(5).power.log scripts/idle_power.tcl \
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
