# under build/, so that two checkouts never share a proof; the checker refuses a path through a link,
# so each run's folder is resolved first
EQCHECK_WORK ?= $(BUILD)/eqcheck
EQCHECK_THREADS ?= 8
EQCHECK_BUDGET ?= 1800
EQCHECK_LIBS = $(SLOW_LIB_FILES) $(SLOW_MACRO_LIB_FILES)
# a netlist from another release's synthesis takes that synthesis's hints (EQUIVALENCE_HINTS)
EQUIVALENCE_HINTS ?=
EQCHECK_HINTS = $(if $(EQUIVALENCE_HINTS),$(EQUIVALENCE_HINTS),$(dir $(NETLIST))stages)
EQCHECK_CLOCKS := $(shell python3 -c "import json; print(' '.join(c['port'] for c in json.load(open('$(DESIGN_JSON)'))['clocks']))")

# the last netlist of the flow: the final one once it exists, else the placed design
EQCHECK_DATABASE ?= $(BUILD)/detail_place/detail_place.odb
LAYOUT_NETLIST := $(EQCHECK_WORK)/layout/$(TOP).v
FINAL_NETLIST := $(BUILD)/final/$(TOP).v
LAST_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(LAYOUT_NETLIST))

# scan held off after the swap and stitch, and the chain outputs left out of both designs, since the
# RTL ties them low
LAST_REMOVED_PORTS := scan_out
LAST_CONSTANTS := scan_en=0 scan_mode=0

.PHONY: eqcheck eqcheck-synth

# $(call eqcheck_fail,NAME,MESSAGE)
eqcheck_fail = { echo "$(1): $(2)"; echo "$(1): 0 passed, 1 failed"; exit 1; }

# $(call equivalence,NAME,FOLDER,NETLIST,REMOVED_PORTS,CONSTANTS)
# timeout stops a run that overruns the checker's own budget by five minutes
equivalence = \
  for file in $(RTL_FILES) $(3) $(EQCHECK_HINTS)/hints.lec; do \
    test -f $$file || $(call eqcheck_fail,$(1),$$file is missing); \
  done; \
  run=$$(realpath -m $(EQCHECK_WORK)/$(2)); \
  rm -rf $$run; mkdir -p $$run/in; \
  $(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix --remove-port ,$(4)) \
    --threads $(EQCHECK_THREADS) --findings $$run/in/findings.txt -o $$run/in/reference.v $(RTL_FILES) \
    > $$run/reference.log 2>&1 || { tail -n 20 $$run/reference.log; $(call eqcheck_fail,$(1),no reference); }; \
  python3 tools/eqcheck_job.py --folder $$run --top $(TOP) --netlist $(3) --hints $(EQCHECK_HINTS) \
    --libs $(EQCHECK_LIBS) --clocks $(EQCHECK_CLOCKS) $(if $(4),--remove-ports $(4)) $(if $(5),--constants $(5)) \
    --threads $(EQCHECK_THREADS) --budget $(EQCHECK_BUDGET) || $(call eqcheck_fail,$(1),no job); \
  echo "$(1): $(3) against the RTL in $$run"; \
  start=$$(date +%s); status=0; \
  ( cd $$run && timeout $$(( $(EQCHECK_BUDGET) + 300 )) $(EQUIVALENCE) --config job.yaml > run.log 2>&1 ) || status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  case $$status in \
    0) result="proved equal" ;; \
    1) result="not equal" ;; \
    2) result="no answer" ;; \
    3) result="netlist refused" ;; \
    4) result="job, library or reference refused" ;; \
    124) result="stopped after $$(( $(EQCHECK_BUDGET) + 300 )) s" ;; \
    *) result="did not run" ;; \
  esac; \
  echo "$$seconds s" > $$run/seconds.txt; \
  grep 'Verdict:' $$run/run.log | tail -n 1 | sed 's/^.*Verdict: //'; \
  echo "$(1): $$result (status $$status) in $$seconds s"; \
  [ $$status -eq 0 ] || { tail -n 30 $$run/run.log; $(call eqcheck_fail,$(1),see $$run/run.log); }; \
  echo "$(1): 1 passed, 0 failed"

# the router writes the database as Verilog
$(LAYOUT_NETLIST): $(EQCHECK_DATABASE) FORCE
	@mkdir -p $(@D)
	@IN_DESIGN=$< OUT_NETLIST=$@ $(LAYOUT) -exit -no_init -no_splash -threads $(EQCHECK_THREADS) \
	  -log $(@D)/write_netlist.log scripts/write_netlist.tcl > /dev/null 2>&1 || \
	  { tail -n 20 $(@D)/write_netlist.log; $(call eqcheck_fail,eqcheck,no netlist from $<); }

eqcheck-synth: $(NETLIST)
	@$(call equivalence,eqcheck_synth,synth,$(NETLIST),,)

# a netlist given by hand that does not exist is reported by the check, not by make
eqcheck: $(NETLIST) $(filter $(LAYOUT_NETLIST),$(LAST_NETLIST)) $(wildcard $(LAST_NETLIST))
	@$(call equivalence,eqcheck,last,$(LAST_NETLIST),$(LAST_REMOVED_PORTS),$(LAST_CONSTANTS))

# tool-neutral names for the rest of the project
.PHONY: equivalence equivalence-synth
equivalence: eqcheck
equivalence-synth: eqcheck-synth

# the strobe ECO's final netlist against the patched RTL, with the hints of the patched RTL's synthesis
.PHONY: strobe-eqcheck strobe-equivalence
strobe-eqcheck: RTL_FILES = $(STROBE_RTL_FILES)
strobe-eqcheck: EQCHECK_HINTS = $(STROBE)/synth/stages
strobe-eqcheck:
	@$(call equivalence,eqcheck_strobe,strobe,$(STROBE_FINAL_NETLIST),$(LAST_REMOVED_PORTS),$(LAST_CONSTANTS))
strobe-equivalence: strobe-eqcheck
