SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# $(call synthesize,OUTPUT_DIR,TOP,SDC,FILES,LOG)
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }

# $(call layout,SCRIPT,LOG)
layout = $(LAYOUT) -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }

TOOL_VERSIONS = $(SYNTHESIS) --version; $(LAYOUT) --version; $(SIMULATOR) --version; $(EQUIVALENCE) --version

# the router's tree builder spends skew on data paths unless a limit bounds it
export CTS_OPTIONS := -max_skew 0.15

# sourced by the flow after the platform's wire values, ahead of estimates
export ESTIMATE_HOOK := tools/hooks/estimates.tcl
