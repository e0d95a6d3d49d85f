# Coded-mode frequency acquisition (release 1.2), included by the Makefile
# The frozen RTL and bench are only read. make copies them into the build
# folder and applies the patches of eco/le1m and then those of eco/coded.

CODED_BUILD ?= build/coded
CODED_SRC := $(CODED_BUILD)/src
CODED_PATCHES := $(LE1M_PATCHES) $(sort $(wildcard eco/coded/*.patch))
CODED_MODULE := $(CODED_SRC)/rtl/mlse_coded_preamble.sv

.PHONY: coded-src coded-cases-check coded-load-check coded-load-fault

$(CODED_SRC)/src.sha: FORCE
	$(call hash_inputs,$(RTL) tb/oahu_mlse_tb.sv $(CODED_PATCHES),$(CODED_PATCHES))

# The RTL patch of the level may not be in yet, so its absence stops here
# with a message rather than in a later tool.
$(CODED_SRC)/patched: $(CODED_SRC)/src.sha
	@test -f eco/coded/rtl.patch || { echo "eco/coded/rtl.patch is missing: the release 1.2 RTL is not in yet"; exit 1; }
	rm -rf $(CODED_SRC)/rtl $(CODED_SRC)/tb
	cp -r rtl tb $(CODED_SRC)/
	for patch in $(CODED_PATCHES); do \
		patch -d $(CODED_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	@test -f $(CODED_MODULE) || { echo "the patched RTL has no $(notdir $(CODED_MODULE))"; exit 1; }
	touch $@

coded-src: $(CODED_SRC)/patched

# The 1.2 model on every folder of eco/coded/cases: beats, drop counts and
# both load records. A missing folder fails.
coded-cases-check:
	cd model && python3 -m pytest -q -p no:cacheprovider test_model.py -k release_1_2_cases

# Every bench run of the level with the load check bound into the context
# store. The fault target runs the same on a copy of the RTL with the fault
# and passes only when the check gives a message there that the RTL without
# the fault does not give, so it holds also while the clean runs fail.
CODED_LOAD_DIR ?= $(CODED_BUILD)/load_check
CODED_LOAD_FAULT := eco/coded/faults/theta_round.patch

coded-load-check: $(CODED_SRC)/patched
	python3 scripts/coded_load_check.py --rtl $(CODED_SRC)/rtl --clean $(CODED_LOAD_DIR)/clean --threads $(THREADS)

coded-load-fault: $(CODED_SRC)/patched
	python3 scripts/coded_load_check.py --rtl $(CODED_SRC)/rtl --clean $(CODED_LOAD_DIR)/clean \
		--fault $(CODED_LOAD_FAULT) --out $(CODED_LOAD_DIR)/theta_round --threads $(THREADS)

# Syntheses of the level: the estimator alone with its cell budget, and the
# whole patched RTL with the frozen settings, which is files.synth
CODED_RTL = $(sort $(wildcard $(CODED_SRC)/rtl/*.sv))
CODED_SYNTH := $(CODED_BUILD)/synth
CODED_PART := $(CODED_SYNTH)/preamble
CODED_PART_BUDGET ?= 2300

.PHONY: coded-synth-part coded-synth

$(CODED_PART)/preamble.sha: $(CODED_SRC)/patched FORCE
	$(call hash_inputs,$(CODED_RTL) tools/le1m_synth.tcl flow/coded_preamble.tcl $(KIT_DIR)/banned.txt,$(SYNTHESIS_VERSION))

$(CODED_PART)/mlse_coded_preamble.v: $(CODED_PART)/preamble.sha
	rm -rf $(CODED_PART)/stages
	$(call le1m_synthesize_part,$(CODED_PART),mlse_coded_preamble,$(KIT_DIR)/banned.txt,flow/coded_preamble.tcl,$(CODED_RTL)) \
		|| { tail $(CODED_PART)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(CODED_PART)/synth.log

# The budget is checked apart from the synthesis, so that an estimator over
# it is still written for the netlist edit, which counts the cells that it
# splices in against the same budget.
# The LE 1M estimator as the 1.2 patch changes it, synthesized alone with
# its own settings: the netlist edit copies from it what the 1.1 netlist
# has no net for
CODED_LE1M_PART := $(CODED_SYNTH)/le1m_preamble

$(CODED_LE1M_PART)/preamble.sha: $(CODED_SRC)/patched FORCE
	$(call hash_inputs,$(CODED_RTL) tools/le1m_synth.tcl flow/le1m_preamble.tcl $(KIT_DIR)/banned.txt,$(SYNTHESIS_VERSION))

$(CODED_LE1M_PART)/mlse_preamble.v: $(CODED_LE1M_PART)/preamble.sha
	rm -rf $(CODED_LE1M_PART)/stages
	$(call le1m_synthesize_part,$(CODED_LE1M_PART),mlse_preamble,$(KIT_DIR)/banned.txt,flow/le1m_preamble.tcl,$(CODED_RTL)) \
		|| { tail $(CODED_LE1M_PART)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(CODED_LE1M_PART)/synth.log

coded-synth-part: $(CODED_PART)/mlse_coded_preamble.v
	python3 scripts/le1m_budget.py $< --top mlse_coded_preamble --budget $(CODED_PART_BUDGET) \
		--what estimator > $(CODED_PART)/budget.txt; status=$$?; cat $(CODED_PART)/budget.txt; exit $$status

$(CODED_SYNTH)/oahu_mlse.sha: $(CODED_SRC)/patched FORCE
	$(call hash_inputs,$(CODED_RTL) tools/synth.tcl $(SDC),L=$(L) $(SYNTHESIS_VERSION))

$(CODED_SYNTH)/oahu_mlse.v: $(CODED_SYNTH)/oahu_mlse.sha
	rm -rf $(CODED_SYNTH)/stages
	$(call le1m_synthesize,$(CODED_SYNTH),$(CODED_RTL)) || { tail $(CODED_SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(CODED_SYNTH)/synth.log

coded-synth: $(CODED_SYNTH)/oahu_mlse.v

# The synthesis of the patched RTL against the patched RTL, scan_en at 0
# and the scan outputs taken off
CODED_CHECKS := $(CODED_BUILD)/checks
CODED_EQUIV_NETLIST ?= $(CODED_SYNTH)/oahu_mlse.v
CODED_EQUIV_DIR ?= $(CODED_CHECKS)/equiv

.PHONY: coded-equiv coded-equiv-fault

coded-equiv: $(CODED_SYNTH)/oahu_mlse.v
	$(call le1m_equivalence,$(CODED_EQUIV_NETLIST),$(CODED_EQUIV_DIR),$(CODED_RTL),$(CODED_SYNTH)/stages)

# The same proof on a netlist with one gate changed must fail
coded-equiv-fault: $(CODED_SYNTH)/oahu_mlse.v
	mkdir -p $(CODED_CHECKS)/faults
	python3 tests/faults/make_faults.py gate $(CODED_SYNTH)/oahu_mlse.v $(CODED_CHECKS)/faults/gate.v
	@if $(MAKE) --no-print-directory coded-equiv CODED_EQUIV_NETLIST=$(CODED_CHECKS)/faults/gate.v \
		CODED_EQUIV_DIR=$(CODED_CHECKS)/equiv_fault > $(CODED_CHECKS)/faults/equiv.log 2>&1; then \
		echo "equiv fault: not caught"; exit 1; fi; \
	grep -h '^equivalence of' $(CODED_CHECKS)/faults/equiv.log; echo "equiv fault: caught"
