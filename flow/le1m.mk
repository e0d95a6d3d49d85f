# LE 1M functional ECO (release 1.1), included by the Makefile
# The stages start from a copy of the kit-update ECO's final database and
# never write into build/eco or build/frozen. Their files are only hashed,
# not made prerequisites, so that no rule of the 1.0 levels runs from here.

include tools/le1m.mk

.PHONY: le1m-vt-share le1m-check-final le1m-clock-report le1m-synth-preamble le1m-synth le1m-netlist le1m-equiv le1m-edit le1m-route le1m-repair le1m-final \
	le1m-gds le1m-picture le1m-spef le1m le1m-measure le1m-scan-shift le1m-reset-sim le1m-checks \
	le1m-record le1m-check-faults le1m-final-equiv le1m-start le1m-pairs-fault

LE1M_RTL = $(sort $(wildcard $(LE1M_SRC)/rtl/*.sv))
LE1M_SYNTH := $(LE1M_BUILD)/synth
LE1M_PART := $(LE1M_SYNTH)/preamble
LE1M_NETLIST := $(LE1M_BUILD)/netlist
LE1M_DIR := $(LE1M_BUILD)/layout
LE1M_CHECKS := $(LE1M_BUILD)/checks
LE1M_EDITS ?= scripts/le1m_edits.py
LE1M_ROUNDS ?= 4
LE1M_PART_BUDGET ?= 2500
LE1M_EDIT_BUDGET ?= 400
LE1M_START := $(ECO_DIR)/eco_final
LE1M_COMMON := $(KIT_FILES) $(ECO_COMMON)
le1m_env = FLOW_OUT=$(LE1M_DIR) FLOW_THREADS=$(THREADS) FLOW_KIT=$(KIT_DIR)

le1m-start:
	@for file in $(LE1M_START).odb $(LE1M_START).def $(LE1M_START).v $(KIT_FILES); do \
		test -f $$file || { echo "$$file is missing: the kit-update ECO is not built"; exit 1; }; done

$(LE1M_SRC)/rtl/mlse_preamble.sv: $(LE1M_SRC)/patched
	@test -f $@ || { echo "the patched RTL has no mlse_preamble.sv"; exit 1; }

# Estimator alone, with the cell budget
$(LE1M_PART)/preamble.sha: $(LE1M_SRC)/rtl/mlse_preamble.sv FORCE
	$(call hash_inputs,$(LE1M_RTL) tools/le1m_synth.tcl flow/le1m_preamble.tcl $(KIT_DIR)/banned.txt \
		scripts/le1m_budget.py,$(SYNTHESIS_VERSION) $(LE1M_PART_BUDGET))

$(LE1M_PART)/mlse_preamble.v: $(LE1M_PART)/preamble.sha
	rm -rf $(LE1M_PART)/stages
	$(call le1m_synthesize_part,$(LE1M_PART),mlse_preamble,$(KIT_DIR)/banned.txt,flow/le1m_preamble.tcl,$(LE1M_RTL)) \
		|| { tail $(LE1M_PART)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(LE1M_PART)/synth.log
	python3 scripts/le1m_budget.py $(LE1M_PART)/mlse_preamble.v --top mlse_preamble --budget $(LE1M_PART_BUDGET) \
		--what estimator > $(LE1M_PART)/budget.txt; status=$$?; cat $(LE1M_PART)/budget.txt; exit $$status

le1m-synth-preamble: $(LE1M_PART)/mlse_preamble.v

# Whole patched RTL with the frozen settings, the sign-off's files.synth
$(LE1M_SYNTH)/oahu_mlse.sha: $(LE1M_SRC)/patched FORCE
	$(call hash_inputs,$(LE1M_RTL) tools/synth.tcl $(SDC),L=$(L) $(SYNTHESIS_VERSION))

$(LE1M_SYNTH)/oahu_mlse.v: $(LE1M_SYNTH)/oahu_mlse.sha
	rm -rf $(LE1M_SYNTH)/stages
	$(call le1m_synthesize,$(LE1M_SYNTH),$(LE1M_RTL)) || { tail $(LE1M_SYNTH)/synth.log; exit 1; }
	$(call le1m_reference,$(LE1M_SYNTH),$(LE1M_RTL)) || { tail $(LE1M_SYNTH)/reference.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(LE1M_SYNTH)/synth.log

le1m-synth: $(LE1M_SYNTH)/oahu_mlse.v

# Edited netlist: the ECO's netlist, the estimator and the scripted edits
LE1M_FUNCTIONS = $(sort $(wildcard $(KIT_DIR)/lib/asap7sc7p5t_*_SS_nldm_*.lib))

$(LE1M_NETLIST)/oahu_mlse.sha: $(LE1M_PART)/mlse_preamble.v $(LE1M_SYNTH)/oahu_mlse.v le1m-start FORCE
	$(call hash_inputs,$(LE1M_START).v $(LE1M_PART)/mlse_preamble.v $(LE1M_SYNTH)/oahu_mlse.v \
		$(KIT_DIR)/banned.txt $(LE1M_FUNCTIONS) scripts/le1m_netlist.py $(LE1M_EDITS),$(LE1M_EDIT_BUDGET) \
		$(LE1M_PART_BUDGET))

$(LE1M_NETLIST)/oahu_mlse.v: $(LE1M_NETLIST)/oahu_mlse.sha
	python3 scripts/le1m_netlist.py $(LE1M_START).v --recipe $(LE1M_EDITS) \
		--part preamble=$(LE1M_PART)/mlse_preamble.v --synth $(LE1M_SYNTH)/oahu_mlse.v \
		--part-budget $(LE1M_PART_BUDGET) --edit-budget $(LE1M_EDIT_BUDGET) --banned $(KIT_DIR)/banned.txt \
		--liberty $(LE1M_FUNCTIONS) \
		--out $@ --difference $(LE1M_NETLIST)/difference.txt --summary $(LE1M_NETLIST)/summary.txt

le1m-netlist: $(LE1M_NETLIST)/oahu_mlse.v

# Equivalence of the edited netlist with the patched RTL, scan_en at 0 and
# the scan outputs taken off, in two proofs: the edited netlist equals the
# synthesis of the patched RTL register by register, and that synthesis
# equals the RTL. A direct proof of an edited netlist against the RTL found
# no relation between the registers within 900 s. The layout stages start
# only from a proven netlist.
$(LE1M_NETLIST)/equivalent: $(LE1M_NETLIST)/oahu_mlse.v
	$(call le1m_pairs,$<,$(LE1M_CHECKS)/pairs,$(LE1M_SYNTH)/oahu_mlse.v)
	$(call le1m_equivalence,$(LE1M_SYNTH)/oahu_mlse.v,$(LE1M_CHECKS)/equiv,$(LE1M_RTL),$(LE1M_SYNTH)/stages)
	touch $@

le1m-equiv: $(LE1M_NETLIST)/equivalent

# Layout stages
$(LE1M_DIR)/le1m_2_edit.sha: $(LE1M_NETLIST)/equivalent le1m-start FORCE
	$(call hash_inputs,$(LE1M_START).odb $(LE1M_NETLIST)/difference.txt $(LE1M_COMMON) flow/le1m_edit.tcl \
		flow/scan.tcl,$(LAYOUT_VERSION))

$(LE1M_DIR)/le1m_2_edit.odb: $(LE1M_DIR)/le1m_2_edit.sha
	$(le1m_env) FLOW_DB=$(LE1M_START).odb FLOW_DIFFERENCE=$(LE1M_NETLIST)/difference.txt FLOW_STAGE=le1m_2_edit \
		$(call layout,flow/le1m_edit.tcl,$(LE1M_DIR)/le1m_2_edit.log)

$(LE1M_DIR)/le1m_3_route.sha: $(LE1M_DIR)/le1m_2_edit.odb FORCE
	$(call hash_inputs,$(LE1M_DIR)/le1m_2_edit.def $(LE1M_COMMON) flow/le1m_route.tcl,$(LAYOUT_VERSION))

$(LE1M_DIR)/le1m_3_route.odb: $(LE1M_DIR)/le1m_3_route.sha
	$(le1m_env) FLOW_DB=$(LE1M_DIR)/le1m_2_edit.odb FLOW_STAGE=le1m_3_route \
		$(call layout,flow/le1m_route.tcl,$(LE1M_DIR)/le1m_3_route.log)

# The kit-update ECO's repair loop, as it stands, in a folder of its own,
# since it names its files after its own stage
LE1M_REPAIR := $(LE1M_DIR)/repair

$(LE1M_DIR)/le1m_4_repair.sha: $(LE1M_DIR)/le1m_3_route.odb FORCE
	$(call hash_inputs,$(LE1M_DIR)/le1m_3_route.def $(LE1M_COMMON) flow/eco_repair.tcl,$(LAYOUT_VERSION) $(LE1M_ROUNDS))

$(LE1M_DIR)/le1m_4_repair.odb: $(LE1M_DIR)/le1m_4_repair.sha
	rm -rf $(LE1M_REPAIR)
	mkdir -p $(LE1M_REPAIR)
	FLOW_OUT=$(LE1M_REPAIR) FLOW_THREADS=$(THREADS) FLOW_KIT=$(KIT_DIR) FLOW_DB=$(LE1M_DIR)/le1m_3_route.odb \
		FLOW_SPEF=$(LE1M_DIR)/le1m_3_route.spef FLOW_ROUNDS=$(LE1M_ROUNDS) \
		$(call layout,flow/eco_repair.tcl,$(LE1M_DIR)/le1m_4_repair.log) || \
		{ grep -A8 'timing not clean' $(LE1M_DIR)/le1m_4_repair.log; exit 1; }
	cp $(LE1M_REPAIR)/eco_3_repair_timing.txt $(LE1M_DIR)/le1m_4_repair_timing.txt
	for round in $(LE1M_REPAIR)/eco_3_round*_summary.txt; do \
		echo "$$(basename $$round _summary.txt)"; sed 's/^/  /' $$round; done > $(LE1M_DIR)/le1m_4_repair_summary.txt
	last=$$(ls $(LE1M_REPAIR)/eco_3_round*_drc.rpt 2>/dev/null | sort -V | tail -1); \
		if [ -n "$$last" ]; then echo "DRC violations $$(grep -c 'violation type' $$last)" \
		>> $(LE1M_DIR)/le1m_4_repair_summary.txt; fi
	cp $(LE1M_REPAIR)/eco_3_repair.def $(LE1M_DIR)/le1m_4_repair.def
	cp $(LE1M_REPAIR)/eco_3_repair.spef $(LE1M_DIR)/le1m_4_repair.spef
	cp $(LE1M_REPAIR)/eco_3_repair.odb $@

$(LE1M_DIR)/le1m_5_final.sha: $(LE1M_DIR)/le1m_4_repair.odb FORCE
	$(call hash_inputs,$(LE1M_DIR)/le1m_4_repair.def $(LE1M_COMMON) flow/le1m_final.tcl,$(LAYOUT_VERSION))

$(LE1M_DIR)/le1m_5_final.odb: $(LE1M_DIR)/le1m_5_final.sha
	$(le1m_env) FLOW_DB=$(LE1M_DIR)/le1m_4_repair.odb FLOW_STAGE=le1m_5_final \
		$(call layout,flow/le1m_final.tcl,$(LE1M_DIR)/le1m_5_final.log)

# SPEF of each corner from a session of its own
$(LE1M_DIR)/le1m_5_final_%.spef: $(LE1M_DIR)/le1m_5_final.odb flow/le1m_spef.tcl
	$(le1m_env) FLOW_DB=$(LE1M_DIR)/le1m_5_final.odb FLOW_CORNER=$* FLOW_SPEF=$@ \
		$(call layout,flow/le1m_spef.tcl,$(LE1M_DIR)/le1m_5_final_spef_$*.log)

$(LE1M_DIR)/le1m_5_final.gds: $(LE1M_DIR)/le1m_5_final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(CELL_LEF)" \
		-rd cells="$(CELL_GDS)" -rd design=$(LE1M_DIR)/le1m_5_final.def -rd top=oahu_mlse \
		-rd out=$@ > $(LE1M_DIR)/le1m_5_final_gds.log 2>&1 || { tail $(LE1M_DIR)/le1m_5_final_gds.log; exit 1; }

# Picture of the repaired layout, before fill, with the cells that the edit
# added marked
$(LE1M_DIR)/le1m_picture.png: $(LE1M_DIR)/le1m_4_repair.odb scripts/le1m_picture.py
	klayout -zz -r scripts/le1m_picture.py -rd lefs="$(filter-out %tech_1x_201209.lef,$(CELL_LEF))" \
		-rd design=$(LE1M_DIR)/le1m_4_repair.def -rd marked=$(LE1M_DIR)/le1m_2_edit_new_cells.txt -rd out=$@ \
		> $(LE1M_DIR)/le1m_picture.log 2>&1 || { tail $(LE1M_DIR)/le1m_picture.log; exit 1; }
	@tail -1 $(LE1M_DIR)/le1m_picture.log

le1m-edit: $(LE1M_DIR)/le1m_2_edit.odb
le1m-route: $(LE1M_DIR)/le1m_3_route.odb
le1m-repair: $(LE1M_DIR)/le1m_4_repair.odb
le1m-spef: $(LE1M_DIR)/le1m_5_final_SS.spef $(LE1M_DIR)/le1m_5_final_FF.spef
le1m-gds: $(LE1M_DIR)/le1m_5_final.gds
le1m-picture: $(LE1M_DIR)/le1m_picture.png
le1m-final: $(LE1M_DIR)/le1m_5_final.odb le1m-spef le1m-gds le1m-picture
le1m: le1m-final le1m-record

# Measures of the final layout against the kit-update ECO's: banned cells,
# macros in place, kept placement (scripts/eco_measure.py with the 1.0 ECO
# as its start), every chain shifted with the new chain table, and the
# reset simulation
le1m-measure: $(LE1M_DIR)/le1m_5_final.odb
	python3 scripts/eco_measure.py $(LE1M_START).def $(LE1M_DIR)/le1m_5_final.def --netlist $(LE1M_DIR)/le1m_5_final.v \
		--start-name "1.0 ECO" --name "1.1 ECO"
	@echo "against the frozen reference, for information:"
	@python3 scripts/eco_measure.py $(FROZEN_LAYOUT)/6_final.def $(LE1M_DIR)/le1m_5_final.def \
		--start-name "frozen reference" --name "1.1 ECO" | grep -E '^(kept|moved|removed|added)' || true

le1m-scan-shift: $(LE1M_DIR)/le1m_5_final.odb
	python3 scripts/scan_shift.py --netlist $(LE1M_DIR)/le1m_5_final.v --chains $(LE1M_DIR)/scan_chains.txt \
		--out $(LE1M_CHECKS)/scan_shift --simulator '$(scan_simulator)'

LE1M_RESET_NETLIST ?= $(LE1M_DIR)/le1m_5_final.v
LE1M_RESET_DIR ?= $(LE1M_CHECKS)/reset

le1m-reset-sim: $(LE1M_DIR)/le1m_5_final.odb
	rm -rf $(LE1M_RESET_DIR)
	python3 scripts/cell_models.py $(LE1M_RESET_DIR)/cells > /dev/null
	$(call reset_simulation,$(LE1M_RESET_NETLIST),$(LE1M_RESET_DIR))

# The final netlist against the synthesis of the patched RTL, which
# le1m-equiv proved equal to the RTL
le1m-final-equiv: $(LE1M_DIR)/le1m_5_final.odb $(LE1M_NETLIST)/equivalent
	$(call le1m_pairs,$(LE1M_DIR)/le1m_5_final.v,$(LE1M_CHECKS)/final_pairs,$(LE1M_SYNTH)/oahu_mlse.v)

le1m-vt-share: $(LE1M_DIR)/le1m_5_final.odb
	python3 scripts/vt_share.py $(LE1M_DIR)/le1m_5_final.def

le1m-check-final: $(LE1M_DIR)/le1m_5_final.odb
	python3 scripts/check_floorplan.py --eco $(LE1M_DIR)/le1m_4_repair.def

le1m-clock-report: $(LE1M_DIR)/le1m_5_final.odb
	FLOW_OUT=$(LE1M_DIR) FLOW_THREADS=$(THREADS) FLOW_SDC=$(SDC) FLOW_DB=$(LE1M_DIR)/le1m_5_final.odb \
		FLOW_SPEF=$(LE1M_DIR)/le1m_5_final.spef $(call layout,scripts/clock_report.tcl,$(LE1M_DIR)/clock_report.log)

le1m-checks:
	status=0; \
	for check in le1m-measure le1m-scan-shift le1m-reset-sim le1m-final-equiv le1m-vt-share le1m-check-final \
		le1m-clock-report; do \
		$(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Before-and-after table of the stages
le1m-record: $(LE1M_DIR)/le1m_5_final.odb
	python3 scripts/le1m_record.py --start $(LE1M_START).def --layout $(LE1M_DIR) --netlist $(LE1M_NETLIST) \
		--frozen $(FROZEN_LAYOUT)/6_final.def --out $(LE1M_DIR)/le1m_summary.txt

# Broken inputs: each measure must fail on its own fault.
LE1M_FAULTS := $(LE1M_CHECKS)/faults

le1m-check-faults: $(LE1M_DIR)/le1m_5_final.odb
	rm -rf $(LE1M_FAULTS)
	python3 tests/faults/make_faults.py eco_moved $(LE1M_DIR)/le1m_5_final.def $(LE1M_FAULTS)/eco_moved.def
	python3 tests/faults/make_faults.py eco_added $(LE1M_DIR)/le1m_5_final.def $(LE1M_FAULTS)/eco_added.def
	python3 tests/faults/make_faults.py eco_macro $(LE1M_DIR)/le1m_5_final.def $(LE1M_FAULTS)/eco_macro.def
	python3 tests/faults/make_faults.py eco_banned $(LE1M_DIR)/le1m_5_final.def $(LE1M_FAULTS)/eco_banned.def
	python3 tests/faults/make_faults.py chains $(LE1M_DIR)/scan_chains.txt $(LE1M_FAULTS)/chains.txt
	python3 tests/faults/make_faults.py open $(LE1M_DIR)/le1m_5_final.v $(LE1M_FAULTS)/open.v
	python3 tests/faults/make_faults.py gate $(LE1M_NETLIST)/oahu_mlse.v $(LE1M_FAULTS)/gate.v
	@caught=0; \
	expect() { name=$$1; pattern=$$2; shift 2; \
		if "$$@" > $(LE1M_FAULTS)/$$name.log 2>&1; then echo "$$name: not caught"; \
		elif grep -q -- "$$pattern" $(LE1M_FAULTS)/$$name.log; then caught=$$((caught + 1)); \
			echo "$$name: caught"; grep -m 3 -- "$$pattern" $(LE1M_FAULTS)/$$name.log; \
		else echo "$$name: failed without '$$pattern', see $(LE1M_FAULTS)/$$name.log"; fi; }; \
	expect eco_moved 'placement kept: FAIL' python3 scripts/eco_measure.py \
		$(LE1M_START).def $(LE1M_FAULTS)/eco_moved.def --start-name "1.0 ECO" --name "1.1 ECO"; \
	expect eco_added 'placement kept: FAIL, [0-9]* kept is [0-9.]*% of the 1.1 ECO' python3 scripts/eco_measure.py \
		$(LE1M_START).def $(LE1M_FAULTS)/eco_added.def --start-name "1.0 ECO" --name "1.1 ECO"; \
	expect eco_macro 'macros: FAIL' python3 scripts/eco_measure.py $(LE1M_START).def $(LE1M_FAULTS)/eco_macro.def \
		--start-name "1.0 ECO" --name "1.1 ECO"; \
	expect eco_banned 'banned: FAIL.*NAND2xp5_ASAP7_75t_R' python3 scripts/eco_measure.py \
		$(LE1M_START).def $(LE1M_FAULTS)/eco_banned.def --start-name "1.0 ECO" --name "1.1 ECO"; \
	expect scan_shift 'chains FAIL' python3 scripts/scan_shift.py --netlist $(LE1M_DIR)/le1m_5_final.v \
		--chains $(LE1M_FAULTS)/chains.txt --out $(LE1M_FAULTS)/scan_shift --simulator '$(scan_simulator)'; \
	expect reset_sim 'RESET FAIL' $(MAKE) --no-print-directory le1m-reset-sim \
		LE1M_RESET_NETLIST=$(LE1M_FAULTS)/open.v LE1M_RESET_DIR=$(LE1M_FAULTS)/reset; \
	expect budget 'budget: FAIL' python3 scripts/le1m_budget.py $(LE1M_PART)/mlse_preamble.v --top mlse_preamble \
		--budget 100 --what estimator; \
	expect equiv 'exit [1-9]$$' $(MAKE) --no-print-directory le1m-pairs-fault; \
	echo "$$caught of 8 faults caught"; \
	test $$caught -eq 8

le1m-pairs-fault:
	$(call le1m_pairs,$(LE1M_FAULTS)/gate.v,$(LE1M_FAULTS)/pairs,$(LE1M_SYNTH)/oahu_mlse.v)
