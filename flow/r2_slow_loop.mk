# LE 1M packets on a slow phase loop, a directed case of the 2.0 level

.PHONY: r2-slow-loop-case r2-slow-loop-mutant

R2_SLOW_LOOP_RTL ?= r2/rtl
R2_SLOW_LOOP_DIR ?= build/r2/checks/slow_loop
R2_SLOW_LOOP_THREADS ?= 4

r2-slow-loop-case: $(R2_SRC)/tb/oahu_mlse_tb.sv
	rm -rf $(R2_SLOW_LOOP_DIR)/case
	python3 scripts/r2_slow_loop_case.py --rtl $(R2_SLOW_LOOP_RTL) --out $(R2_SLOW_LOOP_DIR)/case \
		--threads $(R2_SLOW_LOOP_THREADS)

# A copy of the RTL whose LE 1M estimator loads its accumulate flag mac_on
# in every cycle but the symbol cycle. The target passes only when the case
# fails there on its beats.
r2-slow-loop-mutant: $(R2_SRC)/tb/oahu_mlse_tb.sv
	rm -rf $(R2_SLOW_LOOP_DIR)/mutant
	python3 scripts/r2_slow_loop_case.py --rtl $(R2_SLOW_LOOP_RTL) --out $(R2_SLOW_LOOP_DIR)/mutant --plant \
		--expect-fail --threads $(R2_SLOW_LOOP_THREADS)
