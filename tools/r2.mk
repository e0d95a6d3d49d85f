# Tool commands of the power re-spin (flow/r2.mk)

# Slow-corner Liberty of the updated kit, the macro's view last
R2_SLOW_LIBS = $(sort $(wildcard $(KIT_DIR)/lib/asap7sc7p5t_*_SS_nldm_*.lib)) $(KIT_DIR)/lib/fakeram_256x128.lib

# Synthesis of the level's RTL and its equivalence reference:
# $(call r2_synthesize,FOLDER,RTL) and $(call r2_reference,FOLDER,RTL)
r2_synthesize = gatesyn tools/r2_synth.tcl $(1) $(THREADS) $(KIT_DIR)/lib $(SDC) $(2) > $(1)/synth.log 2>&1
r2_reference = gatesyn ref --top oahu_mlse $(addprefix --lib ,$(R2_SLOW_LIBS)) \
	--blackbox fakeram_256x128 -G L=4 --findings $(1)/reference.findings \
	-o $(1)/reference.v $(2) > $(1)/reference.log 2>&1
