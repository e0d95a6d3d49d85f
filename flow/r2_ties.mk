# Tied code metrics at a coded sequence's flush, a directed case of the 2.0 level

.PHONY: r2-tie-case r2-tie-mutant

R2_TIE_RTL ?= r2/rtl
R2_TIE_DIR ?= build/r2/checks/ties
R2_TIE_THREADS ?= 4

r2-tie-case: $(R2_SRC)/tb/oahu_mlse_tb.sv
	rm -rf $(R2_TIE_DIR)/case
	python3 scripts/r2_tie_case.py --rtl $(R2_TIE_RTL) --out $(R2_TIE_DIR)/case --threads $(R2_TIE_THREADS)

# A copy of the RTL whose code_quad_state takes ties to the higher index of
# its quad. The target passes only when the case fails there on its beats.
r2-tie-mutant: $(R2_SRC)/tb/oahu_mlse_tb.sv
	rm -rf $(R2_TIE_DIR)/mutant
	python3 scripts/r2_tie_case.py --rtl $(R2_TIE_RTL) --out $(R2_TIE_DIR)/mutant --plant --expect-fail \
		--threads $(R2_TIE_THREADS)
