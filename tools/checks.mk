CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4

# the netlist held to the reset check, and the stitched design whose chains are shifted (a database,
# a DEF or a Verilog netlist)
XCHECK_NETLIST ?= $(NETLIST)
SCAN_DESIGN ?= $(BUILD)/detail_place/detail_place.odb
SCAN_CHAIN_REPORT ?= $(BUILD)/scan_stitch/chains.txt
SCAN_BAD_CHAIN ?= 3
# benches of the reset and scan checks; an ECO points them at its patched copy
CHECK_BENCH_DIR ?= tb

# kit models, memories left unknown
CELL_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MODELS = +define+FUNCTIONAL $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
  $(CELL_MODEL_DIR)/sg13g2_udp.v -v $(CELL_MODEL_DIR)/sg13g2_stdcell.v
SIMULATE = $(SIMULATOR) sim --threads $(CHECK_THREADS) $(SIM_MODELS)

# $(call simulate_rtl,FILES,TOP,PLUSARGS): a bench on RTL alone, without the kit's models
simulate_rtl = $(SIMULATOR) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(1) --top $(2) $(3)

# $(call simulate_bench,FILES,TOP,DEFINE,PLUSARGS): the main bench on RTL with the memories' models, built
# with a define, from the zero start state that sign-off's bench simulator gives
simulate_bench = $(SIMULATOR) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --x-initial 0 \
  $(SIM_MODELS) +define+$(3) $(1) --top $(2) $(4)

.PHONY: reset-xcheck-rtl reset-xcheck-netlist scan-shift scan-shift-bad

# $(call need_files,NAME,FILES)
need_files = for file in $(2); do \
    test -f $$file || { echo "$(1): $$file is missing"; echo "$(1): 0 passed, 1 failed"; exit 1; }; \
  done

# $(call run_check,NAME,LOG,COMMAND): the log without its count line, then the count line last. A run
# that ends with no count line, or with an error status and no failure counted, is one failure.
run_check = mkdir -p $(dir $(2)); \
  status=0; $(3) > $(2) 2>&1 || status=$$?; \
  count=$$(grep -E '^$(1): [0-9]+ passed, [0-9]+ failed$$' $(2) | tail -n 1); \
  grep -v -E '^$(1): [0-9]+ passed, [0-9]+ failed$$' $(2) | tail -n 40; \
  if [ -z "$$count" ]; then \
    echo "$(1): the simulator ended with status $$status and no result"; echo "$(1): 0 passed, 1 failed"; exit 1; \
  fi; \
  if [ $$status -ne 0 ] && echo "$$count" | grep -q ' 0 failed$$'; then \
    echo "$(1): the simulator ended with status $$status"; echo "$(1): 0 passed, 1 failed"; exit 1; \
  fi; \
  echo "$$count"; \
  [ $$status -eq 0 ] && echo "$$count" | grep -q ' 0 failed$$'

# $(call scan_netlist,NAME,OUTPUT): the stitched design as Verilog
scan_netlist = mkdir -p $(dir $(2)); \
  case $(SCAN_DESIGN) in \
    *.v) cp $(SCAN_DESIGN) $(2) ;; \
    *) IN_DESIGN=$(SCAN_DESIGN) OUT_NETLIST=$(2) $(LAYOUT) -exit -no_init -no_splash -threads $(CHECK_THREADS) \
         -log $(2).log scripts/write_netlist.tcl > /dev/null 2>&1 || \
         { tail -n 20 $(2).log; echo "$(1): no netlist from $(SCAN_DESIGN)"; echo "$(1): 0 passed, 1 failed"; exit 1; } ;; \
  esac

chain_lengths = $$(awk '$$1 ~ /^[0-9]+$$/ && NF >= 3 {printf "+chain_length_%d=%d ", $$1, $$3}' $(SCAN_CHAIN_REPORT))

reset-xcheck-rtl:
	@$(call need_files,reset_xcheck,$(RTL_FILES) $(CHECK_BENCH_DIR)/reset_xcheck_tb.sv); \
	$(call run_check,reset_xcheck,$(CHECKS_DIR)/reset_xcheck/rtl.log, \
	  $(SIMULATE) $(RTL_FILES) $(CHECK_BENCH_DIR)/reset_xcheck_tb.sv --top reset_xcheck_tb)

reset-xcheck-netlist:
	@$(call need_files,reset_xcheck,$(XCHECK_NETLIST) $(CHECK_BENCH_DIR)/reset_xcheck_tb.sv); \
	$(call run_check,reset_xcheck,$(CHECKS_DIR)/reset_xcheck/netlist.log, \
	  $(SIMULATE) -nospecify $(XCHECK_NETLIST) $(CHECK_BENCH_DIR)/reset_xcheck_tb.sv --top reset_xcheck_tb)

scan-shift:
	@$(call need_files,scan_shift,$(SCAN_DESIGN) $(SCAN_CHAIN_REPORT) $(CHECK_BENCH_DIR)/scan_shift_tb.sv); \
	$(call scan_netlist,scan_shift,$(CHECKS_DIR)/scan_shift/$(TOP).v); \
	$(call run_check,scan_shift,$(CHECKS_DIR)/scan_shift/shift.log, \
	  $(SIMULATE) -nospecify $(CHECKS_DIR)/scan_shift/$(TOP).v $(CHECK_BENCH_DIR)/scan_shift_tb.sv --top scan_shift_tb $(chain_lengths))

# the same check on a copy with one flop cut out of one chain must fail on that chain alone
scan-shift-bad:
	@$(call need_files,scan_shift_bad,$(SCAN_DESIGN) $(SCAN_CHAIN_REPORT) $(CHECK_BENCH_DIR)/scan_shift_tb.sv); \
	$(call scan_netlist,scan_shift_bad,$(CHECKS_DIR)/scan_shift_bad/$(TOP).v); \
	python3 tests/cases/scan_shift/break_chain.py --netlist $(CHECKS_DIR)/scan_shift_bad/$(TOP).v \
	  --chains $(SCAN_CHAIN_REPORT) --chain $(SCAN_BAD_CHAIN) --output $(CHECKS_DIR)/scan_shift_bad/broken.v || \
	  { echo "scan_shift_bad: 0 passed, 1 failed"; exit 1; }; \
	report=$(CHECKS_DIR)/scan_shift_bad/report.txt; \
	if ( $(call run_check,scan_shift,$(CHECKS_DIR)/scan_shift_bad/shift.log, \
	    $(SIMULATE) -nospecify $(CHECKS_DIR)/scan_shift_bad/broken.v $(CHECK_BENCH_DIR)/scan_shift_tb.sv --top scan_shift_tb \
	    $(chain_lengths)) ) > $$report 2>&1; then \
	  echo "scan_shift_bad: the broken netlist passed, see $$report"; echo "scan_shift_bad: 0 passed, 1 failed"; exit 1; \
	fi; \
	grep -E '^chain [0-9]+: .*failed' $$report; \
	failed=$$(grep -E '^chain [0-9]+: .*failed' $$report | cut -d: -f1); \
	if [ "$$failed" != "chain $(SCAN_BAD_CHAIN)" ]; then \
	  echo "scan_shift_bad: expected chain $(SCAN_BAD_CHAIN) alone to fail, see $$report"; \
	  echo "scan_shift_bad: 0 passed, 1 failed"; exit 1; \
	fi; \
	echo "scan_shift_bad: chain $(SCAN_BAD_CHAIN) refused as expected"; \
	echo "scan_shift_bad: 1 passed, 0 failed"
