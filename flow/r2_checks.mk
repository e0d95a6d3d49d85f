# Own checks of the power re-spin (release 2.0), included by the Makefile
# The checks read the level's files as they stand and build nothing, so
# make r2-final and a whole sign-off run come first. The access count
# simulates the committed RTL in the checks folder, and r2-checks counts the
# accesses ahead of the macro edges. A missing file fails the check. Each
# file can be given on the command line, for example
# R2_CHECK_DEF=tests/r2/level.def.

.PHONY: r2-macro-gates r2-spares r2-spare-clocks r2-power-table r2-macro-edges r2-scan-shift r2-reset-sim \
	r2-vt-share r2-chains r2-equiv r2-access-count r2-bank-check r2-edge-standin r2-checks r2-check-faults

R2_CHECK_DEF ?= $(R2_BUILD)/layout/6_final.def
R2_CHECK_NETLIST ?= $(R2_BUILD)/layout/6_final.v
R2_CHECK_CHAINS ?= $(R2_BUILD)/layout/scan_chains.txt
R2_CHECK_SYNTH ?= $(R2_BUILD)/synth/oahu_mlse.v
R2_SIGNOFF ?= build/signoff/oahu_mlse_r2
R2_CHECKS ?= $(R2_BUILD)/checks

# $(call r2_need,CHECK,FILE)
r2_need = @test -e $(2) || { echo "$(1): FAIL, $(2) is missing"; exit 1; }

# The existing targets below take their files from variables. Their
# prerequisites are the base flow's layout and synthesis, which make must
# not build for this level, so -o holds them as they are.
R2_HOLD = CHECK_STAGE=6_final -o $(LAYOUT_DIR)/6_final.odb -o $(SYNTH_DIR)/oahu_mlse.v

# SRAM clocks, spares and chains
r2-macro-gates:
	$(call r2_need,r2-macro-gates,$(R2_CHECK_DEF))
	python3 scripts/r2_macro_gates.py $(R2_CHECK_DEF)

r2-spares:
	$(call r2_need,r2-spares,$(R2_CHECK_DEF))
	python3 scripts/r2_spares.py $(R2_CHECK_DEF)

# Spare flops and gates on leaves that no clock gate drives
r2-spare-clocks:
	$(call r2_need,r2-spare-clocks,$(R2_CHECK_DEF))
	python3 scripts/r2_spare_clocks.py $(R2_CHECK_DEF)

r2-chains:
	$(call r2_need,r2-chains,$(R2_CHECK_CHAINS))
	python3 scripts/r2_chains.py $(R2_CHECK_CHAINS)

# Power by unit and kind beside release 1.2's table, with both IR drops
r2-power-table:
	$(call r2_need,r2-power-table,$(R2_SIGNOFF)/report.json)
	python3 scripts/power_table.py $(R2_SIGNOFF) --config signoff/oahu_mlse_r2.toml --against runs/power_1_2.csv \
		--out $(R2_CHECKS)/power_table

# Clock edges of each macro in the run's workload against the access count.
# The count must be of the run's own RTL, and --other-rtl in R2_EDGE_OPTIONS
# lifts that for a run of an earlier release and scales the counts to the
# length of that run's workload.
R2_EDGE_RUN ?= $(R2_SIGNOFF)
R2_ACCESSES ?= $(R2_CHECKS)/access_count/accesses.tsv
R2_EDGE_OPTIONS ?=

r2-macro-edges:
	$(call r2_need,r2-macro-edges,$(R2_EDGE_RUN)/activity/activity.tcl)
	$(call r2_need,r2-macro-edges,$(R2_ACCESSES))
	python3 scripts/r2_macro_edges.py $(R2_EDGE_RUN) --accesses $(R2_ACCESSES) $(R2_EDGE_OPTIONS)

# Release 1.2's run with every macro clocked on its ce_in cycles alone. It
# stands in for the level's run, which does not exist yet.
R2_BASE_RUN ?= /var/cache/oahu_mlse/so/release_1_2

r2-edge-standin:
	$(call r2_need,r2-edge-standin,$(R2_BASE_RUN)/activity/activity.tcl)
	rm -rf $(R2_CHECKS)/edge_standin
	python3 tests/r2/gated_run.py $(R2_BASE_RUN) $(R2_CHECKS)/edge_standin

# Scan shift, reset simulation and SLVT share on the final layout
r2-scan-shift:
	$(call r2_need,r2-scan-shift,$(R2_CHECK_NETLIST))
	$(call r2_need,r2-scan-shift,$(R2_CHECK_CHAINS))
	$(MAKE) --no-print-directory $(R2_HOLD) scan-shift SCAN_NETLIST=$(R2_CHECK_NETLIST) \
		SCAN_CHAINS=$(R2_CHECK_CHAINS) SCAN_DIR=$(R2_CHECKS)/scan_shift

r2-reset-sim:
	$(call r2_need,r2-reset-sim,$(R2_CHECK_NETLIST))
	$(MAKE) --no-print-directory $(R2_HOLD) reset-sim RESET_NETLIST=$(R2_CHECK_NETLIST) RESET_DIR=$(R2_CHECKS)/reset

r2-vt-share:
	$(call r2_need,r2-vt-share,$(R2_CHECK_DEF))
	$(MAKE) --no-print-directory $(R2_HOLD) vt-share VT_LAYOUT=$(R2_CHECK_DEF)

# The final netlist against the level's synthesis, register by register,
# with scan_en at 0 and the scan outputs taken off
R2_EQUIV_DIR ?= $(R2_CHECKS)/equiv

r2-equiv:
	$(call r2_need,r2-equiv,$(R2_CHECK_NETLIST))
	$(call r2_need,r2-equiv,$(R2_CHECK_SYNTH))
	$(call le1m_pairs,$(R2_CHECK_NETLIST),$(R2_EQUIV_DIR),$(R2_CHECK_SYNTH))

# Reads and writes of each macro in the workload run, on the committed RTL
# of the level (the work tree may hold changes in progress)
R2_RTL_COMMIT ?= HEAD

r2-access-count: $(R2_SRC)/tb/oahu_mlse_tb.sv
	rm -rf $(R2_CHECKS)/access_count
	mkdir -p $(R2_CHECKS)/access_count/source
	git archive $(R2_RTL_COMMIT) r2/rtl | tar -x -C $(R2_CHECKS)/access_count/source
	python3 scripts/r2_access_count.py --rtl $(R2_CHECKS)/access_count/source/r2/rtl \
		--label "r2/rtl at $$(git rev-parse --short $(R2_RTL_COMMIT))" --out $(R2_CHECKS)/access_count \
		--threads $(THREADS)

# Each stream bank's gate enable against the writers that the specification
# states for it, every cycle of the twelve bench runs, on the committed RTL.
# R2_BANK_RTL names another RTL folder (the fault below).
R2_BANK_RTL ?=
R2_BANK_DIR ?= $(R2_CHECKS)/bank_check

r2-bank-check: $(R2_SRC)/tb/oahu_mlse_tb.sv
	rm -rf $(R2_BANK_DIR)
	mkdir -p $(R2_BANK_DIR)/source
	if [ -n "$(R2_BANK_RTL)" ]; then \
		python3 scripts/r2_bank_check.py --rtl $(R2_BANK_RTL) --label $(R2_BANK_RTL) --out $(R2_BANK_DIR) \
			--threads $(THREADS); \
	else \
		git archive $(R2_RTL_COMMIT) r2/rtl | tar -x -C $(R2_BANK_DIR)/source && \
		python3 scripts/r2_bank_check.py --rtl $(R2_BANK_DIR)/source/r2/rtl \
			--label "r2/rtl at $$(git rev-parse --short $(R2_RTL_COMMIT))" --out $(R2_BANK_DIR) --threads $(THREADS); \
	fi

R2_OWN_CHECKS := r2-macro-gates r2-spares r2-spare-clocks r2-chains r2-power-table r2-access-count r2-macro-edges \
	r2-bank-check r2-port-cases r2-tie-case r2-slow-loop-case r2-coded-load-check r2-le1m-load-check r2-merge-check \
	r2-scan-shift r2-reset-sim r2-vt-share r2-equiv

r2-checks:
	status=0; \
	for check in $(R2_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { status=1; echo "$$check: FAIL"; }; done; \
	exit $$status

# Broken inputs
# Each fault is planted in a copy of the level's file, and every check
# must fail on its own with its message.
R2_FAULTS := $(R2_CHECKS)/faults

r2-check-faults:
	rm -rf $(R2_FAULTS)
	mkdir -p $(R2_FAULTS)
	python3 tests/r2/make_faults.py macro_clock $(R2_CHECK_DEF) $(R2_FAULTS)/macro_clock.def
	python3 tests/r2/make_faults.py spares $(R2_CHECK_DEF) $(R2_FAULTS)/spares.def
	python3 tests/r2/make_faults.py chain $(R2_CHECK_CHAINS) $(R2_FAULTS)/short_chain.txt
	python3 tests/r2/make_faults.py power $(R2_SIGNOFF) $(R2_FAULTS)/signoff
	python3 tests/faults/make_faults.py chains $(R2_CHECK_CHAINS) $(R2_FAULTS)/swapped_chains.txt
	python3 tests/faults/make_faults.py open $(R2_CHECK_NETLIST) $(R2_FAULTS)/open.v
	python3 tests/faults/make_faults.py vt $(R2_CHECK_DEF) $(R2_FAULTS)/vt.def
	python3 tests/faults/make_faults.py gate $(R2_CHECK_NETLIST) $(R2_FAULTS)/gate.v
	python3 tests/r2/make_faults.py spare_clock $(R2_CHECK_DEF) $(R2_FAULTS)/spare_clock.def
	python3 tests/r2/make_faults.py open_gate $(R2_EDGE_RUN) $(R2_FAULTS)/open_gate
	mkdir -p $(R2_FAULTS)/bank_source
	git archive $(R2_RTL_COMMIT) r2/rtl | tar -x -C $(R2_FAULTS)/bank_source
	python3 tests/r2/make_faults.py bank_enable $(R2_FAULTS)/bank_source/r2/rtl/mlse_scheduler.sv \
		$(R2_FAULTS)/bank_source/r2/rtl/mlse_scheduler.sv
	mkdir -p $(R2_FAULTS)/port_source
	git archive $(R2_PORT_BEFORE) r2/rtl | tar -x -C $(R2_FAULTS)/port_source
	@caught=0; \
	expect() { name=$$1; pattern=$$2; shift 2; \
		if "$$@" > $(R2_FAULTS)/$$name.log 2>&1; then echo "$$name: not caught"; \
		elif grep -q -- "$$pattern" $(R2_FAULTS)/$$name.log; then caught=$$((caught + 1)); \
			echo "$$name: caught"; grep -m 3 -- "$$pattern" $(R2_FAULTS)/$$name.log; \
		else echo "$$name: failed without '$$pattern', see $(R2_FAULTS)/$$name.log"; fi; }; \
	expect macro_gates 'macro gates: FAIL' $(MAKE) --no-print-directory r2-macro-gates \
		R2_CHECK_DEF=$(R2_FAULTS)/macro_clock.def; \
	expect spares 'spares: FAIL, no spare group in region' $(MAKE) --no-print-directory r2-spares \
		R2_CHECK_DEF=$(R2_FAULTS)/spares.def; \
	expect chains 'chains: FAIL, chain [0-9]* is' $(MAKE) --no-print-directory r2-chains \
		R2_CHECK_CHAINS=$(R2_FAULTS)/short_chain.txt; \
	expect power_table 'power table: FAIL, the table adds up' $(MAKE) --no-print-directory r2-power-table \
		R2_SIGNOFF=$(R2_FAULTS)/signoff R2_CHECKS=$(R2_FAULTS)/checks; \
	expect scan_shift 'chains FAIL' $(MAKE) --no-print-directory r2-scan-shift \
		R2_CHECK_CHAINS=$(R2_FAULTS)/swapped_chains.txt R2_CHECKS=$(R2_FAULTS)/checks; \
	expect reset_sim 'RESET FAIL' $(MAKE) --no-print-directory r2-reset-sim \
		R2_CHECK_NETLIST=$(R2_FAULTS)/open.v R2_CHECKS=$(R2_FAULTS)/checks; \
	expect vt_share 'vt share: FAIL' $(MAKE) --no-print-directory r2-vt-share R2_CHECK_DEF=$(R2_FAULTS)/vt.def; \
	expect equiv 'exit [1-9]$$' $(MAKE) --no-print-directory r2-equiv \
		R2_CHECK_NETLIST=$(R2_FAULTS)/gate.v R2_EQUIV_DIR=$(R2_FAULTS)/equiv; \
	expect spare_clocks 'spare clocks: FAIL, 1 of' $(MAKE) --no-print-directory r2-spare-clocks \
		R2_CHECK_DEF=$(R2_FAULTS)/spare_clock.def; \
	expect macro_edges 'macro edges: FAIL, 1 of [0-9]* macros have more edges' $(MAKE) --no-print-directory \
		r2-macro-edges R2_EDGE_RUN=$(R2_FAULTS)/open_gate; \
	expect release_1_2 'macro edges: FAIL, [0-9]* of [0-9]* macros have more edges' $(MAKE) --no-print-directory \
		r2-macro-edges R2_EDGE_RUN=$(R2_BASE_RUN) R2_EDGE_OPTIONS=--other-rtl; \
	expect bank_enable 'the bench passed 12 of 12' $(MAKE) --no-print-directory r2-bank-check \
		R2_BANK_RTL=$(R2_FAULTS)/bank_source/r2/rtl R2_BANK_DIR=$(R2_FAULTS)/bank_check; \
	expect port_cases '1 passed, 7 failed' $(MAKE) --no-print-directory r2-port-cases \
		R2_PORT_RTL=$(R2_FAULTS)/port_source/r2/rtl R2_PORT_DIR=$(R2_FAULTS)/port_cases; \
	echo "$$caught of 13 faults caught"; \
	test $$caught -eq 13
