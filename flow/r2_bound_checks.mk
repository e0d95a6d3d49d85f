# Bound checks of the earlier levels on the release 2.0 RTL, included by the Makefile
# Each runs every bench run of r2/design.json with its check bound into a
# copy of the RTL. The level's workload run names no case folder, so the
# load checks read eco/coded/cases for it, whose workload files are the
# same as those of tests/cases and add the load records.

.PHONY: r2-coded-load-check r2-coded-load-fault r2-le1m-load-check r2-merge-check r2-merge-fault \
	r2-survivor-read-fault

R2_BOUND ?= $(R2_BUILD)/checks/bound
R2_BOUND_RTL ?= r2/rtl
R2_BOUND_LEVEL = --design r2/design.json --source r2-bench --cases eco/coded/cases

# Coded and LE 1M loads of release 1.2
r2-coded-load-check: $(R2_SRC)/tb/oahu_mlse_tb.sv
	python3 scripts/coded_load_check.py $(R2_BOUND_LEVEL) --rtl $(R2_BOUND_RTL) \
		--clean $(R2_BOUND)/coded_load/clean --threads $(THREADS)

r2-coded-load-fault: $(R2_SRC)/tb/oahu_mlse_tb.sv
	python3 scripts/coded_load_check.py $(R2_BOUND_LEVEL) --rtl $(R2_BOUND_RTL) \
		--clean $(R2_BOUND)/coded_load/clean --fault eco/coded/faults/theta_round.patch \
		--out $(R2_BOUND)/coded_load/theta_round --threads $(THREADS)

# The LE 1M load check of release 1.1 reads the polarity from the load's
# seed here, and its fault moves past the registered arc constant
r2-le1m-load-check: $(R2_SRC)/tb/oahu_mlse_tb.sv
	python3 scripts/le1m_load_check.py $(R2_BOUND_LEVEL) --checker tests/r2/bound/le1m_load_check.sv \
		--rtl $(R2_BOUND_RTL) --out $(R2_BOUND)/le1m_load/clean --threads $(THREADS)
	python3 scripts/le1m_load_check.py $(R2_BOUND_LEVEL) --checker tests/r2/bound/le1m_load_check.sv \
		--rtl $(R2_BOUND_RTL) --fault tests/r2/bound/angle_step.patch \
		--out $(R2_BOUND)/le1m_load/angle_step --threads $(THREADS)

# Merge queue of release 1.0 and the survivor reads of release 2.0. Each
# run's log is counted for both checks' messages after the verdicts.
R2_MERGE_CHECKS = --checker tb/merge_queue_check.sv --checker tests/r2/bound/survivor_read_check.sv

# $(call r2_merge_run,RTL,FOLDER)
r2_merge_run = python3 scripts/merge_check.py --design r2/design.json --rtl $(1) --out $(2) $(R2_MERGE_CHECKS) \
	--threads $(THREADS); status=$$?; \
	for message in 'merge queue: ' 'survivor read: '; do \
		echo "$$message$$(grep -l -- "$$message" $(2)/runs/*.log 2>/dev/null | wc -l) of 12 runs with messages"; done; \
	exit $$status

r2-merge-check: $(R2_SRC)/tb/oahu_mlse_tb.sv
	@$(call r2_merge_run,$(R2_BOUND_RTL),$(R2_BOUND)/merge_check)

# A fault passes when the check's message is in more runs than on the RTL
# without the fault, so that it holds also while the clean runs fail
# $(call r2_merge_fault,NAME,PATCH,MESSAGE)
r2_merge_fault = rm -rf $(R2_BOUND)/faults/$(1); mkdir -p $(R2_BOUND)/faults/$(1); \
	cp -r $(R2_BOUND_RTL) $(R2_BOUND)/faults/$(1)/rtl; \
	patch -s -d $(R2_BOUND)/faults/$(1) -p1 < $(2) || exit 1; \
	( $(call r2_merge_run,$(R2_BOUND)/faults/$(1)/rtl,$(R2_BOUND)/faults/$(1)/check) ) > $(R2_BOUND)/faults/$(1).log 2>&1; \
	status=$$?; cat $(R2_BOUND)/faults/$(1).log; \
	clean=$$(grep -l -- '$(3)' $(R2_BOUND)/merge_check/runs/*.log 2>/dev/null | wc -l); \
	faulted=$$(grep -l -- '$(3)' $(R2_BOUND)/faults/$(1)/check/runs/*.log 2>/dev/null | wc -l); \
	test -d $(R2_BOUND)/merge_check/runs || { echo "$(1): FAIL, no run of r2-merge-check to compare"; exit 1; }; \
	if [ $$status -ne 0 ] && [ $$faulted -gt $$clean ]; then \
		echo "$(1): caught, '$(3)' in $$faulted of 12 runs, $$clean without the fault"; \
	else echo "$(1): not caught, '$(3)' in $$faulted of 12 runs, $$clean without the fault"; exit 1; fi

r2-merge-fault: $(R2_SRC)/tb/oahu_mlse_tb.sv
	@$(call r2_merge_fault,merge_ready,tests/faults/merge_ready.patch,merge queue: a merge waits while the survivor store is busy)

r2-survivor-read-fault: $(R2_SRC)/tb/oahu_mlse_tb.sv
	@$(call r2_merge_fault,late_write,tests/faults/late_write.patch,survivor read: a traceback reads word .* before its merge is written)
