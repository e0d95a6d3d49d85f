# Tool commands for the Makefile

# Synthesis, with the reference and stages that the equivalence check reads
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
synthesize = gatesyn tools/synth.tcl $(1) $(L) $(THREADS) $(RTL) > $(1)/synth.log 2>&1
reference = gatesyn ref --top oahu_mlse $(addprefix --lib ,$(SLOW_LIBS)) \
	--blackbox fakeram_256x128 -G L=$(L) --findings $(1)/reference.findings \
	-o $(1)/reference.v $(RTL) > $(1)/reference.log 2>&1

# Layout
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
layout = laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1)

# The tree builder's own bounds: skew (ps) and slew at the register clock
# pins, and no inverters in the trees
TREE_OPTIONS := -max_skew 25 -max_slew 55 -no_inverters
