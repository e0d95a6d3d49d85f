# Coded-mode functional ECO layout (release 1.2), included by the Makefile
# The stages start from a copy of the LE 1M ECO's final database and never
# write into build/le1m, build/eco or build/frozen. Their files are only
# hashed, not made prerequisites, so that no rule of the earlier levels runs
# from here.

.PHONY: coded-start coded-netlist coded-netlist-equiv coded-edit coded-route coded-repair coded-final coded-spef \
	coded-gds coded-picture coded coded-measure coded-scan-shift coded-reset-sim coded-final-equiv coded-vt-share \
	coded-check-final coded-clock-report coded-checks coded-record coded-check-faults coded-pairs-fault

CODED_NETLIST := $(CODED_BUILD)/netlist
CODED_DIR := $(CODED_BUILD)/layout
CODED_EDITS ?= scripts/coded_edits.py
# The specification's 300 cells are those of the edits to existing units
# at synthesis. The netlist edit also rebuilds logic that the 1.1 netlist
# holds in no net of its own (the head's pending restart, the reduced
# sample) and adds inverters on flop outputs, so its limit is the LE 1M
# level's 400.
CODED_EDIT_BUDGET ?= 400
CODED_ROUNDS ?= 4
CODED_START := $(LE1M_DIR)/le1m_5_final
CODED_COMMON := $(KIT_FILES) $(ECO_COMMON)
coded_env = FLOW_OUT=$(CODED_DIR) FLOW_THREADS=$(THREADS) FLOW_KIT=$(KIT_DIR) FLOW_PREFIX=coded

coded-start:
	@for file in $(CODED_START).odb $(CODED_START).def $(CODED_START).v $(KIT_FILES); do \
		test -f $$file || { echo "$$file is missing: the LE 1M ECO is not built"; exit 1; }; done

# Edited netlist: the LE 1M netlist, the estimator and the scripted edits.
# The estimator's budget is counted here, on the cells spliced in.
$(CODED_NETLIST)/oahu_mlse.sha: $(CODED_PART)/mlse_coded_preamble.v $(CODED_LE1M_PART)/mlse_preamble.v \
		$(CODED_SYNTH)/oahu_mlse.v coded-start FORCE
	$(call hash_inputs,$(CODED_START).v $(CODED_PART)/mlse_coded_preamble.v $(CODED_LE1M_PART)/mlse_preamble.v \
		$(CODED_SYNTH)/oahu_mlse.v \
		$(KIT_DIR)/banned.txt $(LE1M_FUNCTIONS) scripts/le1m_netlist.py $(CODED_EDITS),$(CODED_EDIT_BUDGET) \
		$(CODED_PART_BUDGET))

$(CODED_NETLIST)/oahu_mlse.v: $(CODED_NETLIST)/oahu_mlse.sha
	@test -f $(CODED_EDITS) || { echo "$(CODED_EDITS) is missing: the release 1.2 edits are not in yet"; exit 1; }
	python3 scripts/le1m_netlist.py $(CODED_START).v --recipe $(CODED_EDITS) \
		--part coded_preamble=$(CODED_PART)/mlse_coded_preamble.v --part le1m_preamble=$(CODED_LE1M_PART)/mlse_preamble.v \
		--synth $(CODED_SYNTH)/oahu_mlse.v \
		--part-budget $(CODED_PART_BUDGET) --edit-budget $(CODED_EDIT_BUDGET) --banned $(KIT_DIR)/banned.txt \
		--liberty $(LE1M_FUNCTIONS) --prefix coded \
		--out $@ --difference $(CODED_NETLIST)/difference.txt --summary $(CODED_NETLIST)/summary.txt

coded-netlist: $(CODED_NETLIST)/oahu_mlse.v

# Equivalence of the edited netlist with the patched RTL in two proofs, as
# on the LE 1M level: register by register against the synthesis of the
# patched RTL, then that synthesis against the RTL. The layout stages start
# only from a proven netlist.
$(CODED_NETLIST)/equivalent: $(CODED_NETLIST)/oahu_mlse.v
	$(call le1m_pairs,$<,$(CODED_CHECKS)/pairs,$(CODED_SYNTH)/oahu_mlse.v)
	$(call le1m_equivalence,$(CODED_SYNTH)/oahu_mlse.v,$(CODED_CHECKS)/equiv,$(CODED_RTL),$(CODED_SYNTH)/stages)
	touch $@

coded-netlist-equiv: $(CODED_NETLIST)/equivalent

# Layout stages
$(CODED_DIR)/coded_2_edit.sha: $(CODED_NETLIST)/equivalent coded-start FORCE
	$(call hash_inputs,$(CODED_START).odb $(CODED_NETLIST)/difference.txt $(CODED_COMMON) flow/le1m_edit.tcl \
		flow/scan.tcl,$(LAYOUT_VERSION))

$(CODED_DIR)/coded_2_edit.odb: $(CODED_DIR)/coded_2_edit.sha
	$(coded_env) FLOW_DB=$(CODED_START).odb FLOW_DIFFERENCE=$(CODED_NETLIST)/difference.txt FLOW_STAGE=coded_2_edit \
		$(call layout,flow/le1m_edit.tcl,$(CODED_DIR)/coded_2_edit.log)

$(CODED_DIR)/coded_3_route.sha: $(CODED_DIR)/coded_2_edit.odb FORCE
	$(call hash_inputs,$(CODED_DIR)/coded_2_edit.def $(CODED_COMMON) flow/le1m_route.tcl,$(LAYOUT_VERSION))

$(CODED_DIR)/coded_3_route.odb: $(CODED_DIR)/coded_3_route.sha
	$(coded_env) FLOW_DB=$(CODED_DIR)/coded_2_edit.odb FLOW_STAGE=coded_3_route \
		$(call layout,flow/le1m_route.tcl,$(CODED_DIR)/coded_3_route.log)

# The repair loop names its files after the kit-update ECO's stage, so it
# runs in a folder of its own. When no round is needed the wires are those
# of the route stage, and so is the DRC count.
CODED_REPAIR := $(CODED_DIR)/repair

$(CODED_DIR)/coded_4_repair.sha: $(CODED_DIR)/coded_3_route.odb FORCE
	$(call hash_inputs,$(CODED_DIR)/coded_3_route.def $(CODED_COMMON) flow/eco_repair.tcl,$(LAYOUT_VERSION) \
		$(CODED_ROUNDS))

$(CODED_DIR)/coded_4_repair.odb: $(CODED_DIR)/coded_4_repair.sha
	rm -rf $(CODED_REPAIR)
	mkdir -p $(CODED_REPAIR)
	FLOW_OUT=$(CODED_REPAIR) FLOW_THREADS=$(THREADS) FLOW_KIT=$(KIT_DIR) FLOW_DB=$(CODED_DIR)/coded_3_route.odb \
		FLOW_SPEF=$(CODED_DIR)/coded_3_route.spef FLOW_ROUNDS=$(CODED_ROUNDS) \
		$(call layout,flow/eco_repair.tcl,$(CODED_DIR)/coded_4_repair.log) || \
		{ grep -A8 'timing not clean' $(CODED_DIR)/coded_4_repair.log; exit 1; }
	cp $(CODED_REPAIR)/eco_3_repair_timing.txt $(CODED_DIR)/coded_4_repair_timing.txt
	rounds=$$(ls $(CODED_REPAIR) | sed -n 's/^eco_3_round\([0-9]*\)_summary\.txt$$/\1/p' | sort -n); \
	{ echo "repair rounds         $$(echo $$rounds | wc -w)"; \
	for round in $$rounds; do echo "eco_3_round$$round"; sed 's/^/  /' $(CODED_REPAIR)/eco_3_round$${round}_summary.txt; done; \
	last=$$(echo $$rounds | awk '{print $$NF}'); \
	if [ -z "$$last" ]; then grep '^DRC violations' $(CODED_DIR)/coded_3_route_summary.txt; \
	else echo "DRC violations        $$(cat $(CODED_REPAIR)/eco_3_round$${last}_drc.rpt 2>/dev/null | \
		grep -c 'violation type')"; fi; } > $(CODED_DIR)/coded_4_repair_summary.txt
	@cat $(CODED_DIR)/coded_4_repair_summary.txt
	cp $(CODED_REPAIR)/eco_3_repair.def $(CODED_DIR)/coded_4_repair.def
	cp $(CODED_REPAIR)/eco_3_repair.spef $(CODED_DIR)/coded_4_repair.spef
	cp $(CODED_REPAIR)/eco_3_repair.odb $@

$(CODED_DIR)/coded_5_final.sha: $(CODED_DIR)/coded_4_repair.odb FORCE
	$(call hash_inputs,$(CODED_DIR)/coded_4_repair.def $(CODED_COMMON) flow/le1m_final.tcl,$(LAYOUT_VERSION))

$(CODED_DIR)/coded_5_final.odb: $(CODED_DIR)/coded_5_final.sha
	$(coded_env) FLOW_DB=$(CODED_DIR)/coded_4_repair.odb FLOW_STAGE=coded_5_final \
		$(call layout,flow/le1m_final.tcl,$(CODED_DIR)/coded_5_final.log)

# SPEF of each corner from a session of its own
$(CODED_DIR)/coded_5_final_%.spef: $(CODED_DIR)/coded_5_final.odb flow/le1m_spef.tcl
	$(coded_env) FLOW_DB=$(CODED_DIR)/coded_5_final.odb FLOW_CORNER=$* FLOW_SPEF=$@ \
		$(call layout,flow/le1m_spef.tcl,$(CODED_DIR)/coded_5_final_spef_$*.log)

$(CODED_DIR)/coded_5_final.gds: $(CODED_DIR)/coded_5_final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(CELL_LEF)" \
		-rd cells="$(CELL_GDS)" -rd design=$(CODED_DIR)/coded_5_final.def -rd top=oahu_mlse \
		-rd out=$@ > $(CODED_DIR)/coded_5_final_gds.log 2>&1 || { tail $(CODED_DIR)/coded_5_final_gds.log; exit 1; }

# Repaired layout before fill, with the cells that the edit added marked
$(CODED_DIR)/coded_picture.png: $(CODED_DIR)/coded_4_repair.odb scripts/le1m_picture.py
	klayout -zz -r scripts/le1m_picture.py -rd lefs="$(filter-out %tech_1x_201209.lef,$(CELL_LEF))" \
		-rd design=$(CODED_DIR)/coded_4_repair.def -rd marked=$(CODED_DIR)/coded_2_edit_new_cells.txt -rd out=$@ \
		> $(CODED_DIR)/coded_picture.log 2>&1 || { tail $(CODED_DIR)/coded_picture.log; exit 1; }
	@tail -1 $(CODED_DIR)/coded_picture.log

coded-edit: $(CODED_DIR)/coded_2_edit.odb
coded-route: $(CODED_DIR)/coded_3_route.odb
coded-repair: $(CODED_DIR)/coded_4_repair.odb
coded-spef: $(CODED_DIR)/coded_5_final_SS.spef $(CODED_DIR)/coded_5_final_FF.spef
coded-gds: $(CODED_DIR)/coded_5_final.gds
coded-picture: $(CODED_DIR)/coded_picture.png
coded-final: $(CODED_DIR)/coded_5_final.odb coded-spef coded-gds coded-picture
coded: coded-final coded-record

# Measures of the final layout against the LE 1M ECO's, with the kept
# shares against the kit-update ECO and the frozen reference beside them
coded-measure: $(CODED_DIR)/coded_5_final.odb
	python3 scripts/eco_measure.py $(CODED_START).def $(CODED_DIR)/coded_5_final.def \
		--netlist $(CODED_DIR)/coded_5_final.v --start-name "1.1 ECO" --name "1.2 ECO"
	@echo "against the 1.0 ECO, for information:"
	@python3 scripts/eco_measure.py $(ECO_DIR)/eco_final.def $(CODED_DIR)/coded_5_final.def \
		--start-name "1.0 ECO" --name "1.2 ECO" | grep -E '^(input|kept|moved|removed|added)' || true
	@echo "against the frozen reference, for information:"
	@python3 scripts/eco_measure.py $(FROZEN_LAYOUT)/6_final.def $(CODED_DIR)/coded_5_final.def \
		--start-name "frozen reference" --name "1.2 ECO" | grep -E '^(input|kept|moved|removed|added)' || true

coded-scan-shift: $(CODED_DIR)/coded_5_final.odb
	python3 scripts/scan_shift.py --netlist $(CODED_DIR)/coded_5_final.v --chains $(CODED_DIR)/scan_chains.txt \
		--out $(CODED_CHECKS)/scan_shift --simulator '$(scan_simulator)'

CODED_RESET_NETLIST ?= $(CODED_DIR)/coded_5_final.v
CODED_RESET_DIR ?= $(CODED_CHECKS)/reset

coded-reset-sim: $(CODED_DIR)/coded_5_final.odb
	rm -rf $(CODED_RESET_DIR)
	python3 scripts/cell_models.py $(CODED_RESET_DIR)/cells > /dev/null
	$(call reset_simulation,$(CODED_RESET_NETLIST),$(CODED_RESET_DIR))

# The final netlist against the synthesis that coded-netlist-equiv proved
# equal to the RTL
coded-final-equiv: $(CODED_DIR)/coded_5_final.odb $(CODED_NETLIST)/equivalent
	$(call le1m_pairs,$(CODED_DIR)/coded_5_final.v,$(CODED_CHECKS)/final_pairs,$(CODED_SYNTH)/oahu_mlse.v)

coded-vt-share: $(CODED_DIR)/coded_5_final.odb
	python3 scripts/vt_share.py $(CODED_DIR)/coded_5_final.def

coded-check-final: $(CODED_DIR)/coded_5_final.odb
	python3 scripts/check_floorplan.py --eco $(CODED_DIR)/coded_4_repair.def

coded-clock-report: $(CODED_DIR)/coded_5_final.odb
	FLOW_OUT=$(CODED_DIR) FLOW_THREADS=$(THREADS) FLOW_SDC=$(SDC) FLOW_DB=$(CODED_DIR)/coded_5_final.odb \
		FLOW_SPEF=$(CODED_DIR)/coded_5_final.spef $(call layout,scripts/clock_report.tcl,$(CODED_DIR)/clock_report.log)

coded-checks:
	status=0; \
	for check in coded-measure coded-scan-shift coded-reset-sim coded-final-equiv coded-vt-share coded-check-final \
		coded-clock-report; do \
		$(MAKE) --no-print-directory $$check || { status=1; echo "$$check: FAIL"; }; done; \
	exit $$status

# Before-and-after table of the stages. The flow cannot analyse the IR drop
# on this grid, so the table leaves it to the sign-off run.
coded-record: $(CODED_DIR)/coded_5_final.odb
	python3 scripts/le1m_record.py --start $(CODED_START).def --start-name "1.1 ECO" --prefix coded \
		--layout $(CODED_DIR) --netlist $(CODED_NETLIST) --reference "1.0 ECO=$(ECO_DIR)/eco_final.def" \
		--frozen $(FROZEN_LAYOUT)/6_final.def --ir-drop --out $(CODED_DIR)/coded_summary.txt

# Broken inputs: each measure must fail on its own fault.
CODED_FAULTS := $(CODED_CHECKS)/faults

coded-check-faults: $(CODED_DIR)/coded_5_final.odb
	rm -rf $(CODED_FAULTS)
	python3 tests/faults/make_faults.py eco_moved $(CODED_DIR)/coded_5_final.def $(CODED_FAULTS)/eco_moved.def
	python3 tests/faults/make_faults.py eco_added $(CODED_DIR)/coded_5_final.def $(CODED_FAULTS)/eco_added.def
	python3 tests/faults/make_faults.py eco_macro $(CODED_DIR)/coded_5_final.def $(CODED_FAULTS)/eco_macro.def
	python3 tests/faults/make_faults.py eco_banned $(CODED_DIR)/coded_5_final.def $(CODED_FAULTS)/eco_banned.def
	python3 tests/faults/make_faults.py chains $(CODED_DIR)/scan_chains.txt $(CODED_FAULTS)/chains.txt
	python3 tests/faults/make_faults.py open $(CODED_DIR)/coded_5_final.v $(CODED_FAULTS)/open.v
	python3 tests/faults/make_faults.py gate $(CODED_NETLIST)/oahu_mlse.v $(CODED_FAULTS)/gate.v
	@caught=0; \
	expect() { name=$$1; pattern=$$2; shift 2; \
		if "$$@" > $(CODED_FAULTS)/$$name.log 2>&1; then echo "$$name: not caught"; \
		elif grep -q -- "$$pattern" $(CODED_FAULTS)/$$name.log; then caught=$$((caught + 1)); \
			echo "$$name: caught"; grep -m 3 -- "$$pattern" $(CODED_FAULTS)/$$name.log; \
		else echo "$$name: failed without '$$pattern', see $(CODED_FAULTS)/$$name.log"; fi; }; \
	expect eco_moved 'placement kept: FAIL' python3 scripts/eco_measure.py \
		$(CODED_START).def $(CODED_FAULTS)/eco_moved.def --start-name "1.1 ECO" --name "1.2 ECO"; \
	expect eco_added 'placement kept: FAIL, [0-9]* kept is [0-9.]*% of the 1.2 ECO' python3 scripts/eco_measure.py \
		$(CODED_START).def $(CODED_FAULTS)/eco_added.def --start-name "1.1 ECO" --name "1.2 ECO"; \
	expect eco_macro 'macros: FAIL' python3 scripts/eco_measure.py $(CODED_START).def $(CODED_FAULTS)/eco_macro.def \
		--start-name "1.1 ECO" --name "1.2 ECO"; \
	expect eco_banned 'banned: FAIL.*NAND2xp5_ASAP7_75t_R' python3 scripts/eco_measure.py \
		$(CODED_START).def $(CODED_FAULTS)/eco_banned.def --start-name "1.1 ECO" --name "1.2 ECO"; \
	expect scan_shift 'chains FAIL' python3 scripts/scan_shift.py --netlist $(CODED_DIR)/coded_5_final.v \
		--chains $(CODED_FAULTS)/chains.txt --out $(CODED_FAULTS)/scan_shift --simulator '$(scan_simulator)'; \
	expect reset_sim 'RESET FAIL' $(MAKE) --no-print-directory coded-reset-sim \
		CODED_RESET_NETLIST=$(CODED_FAULTS)/open.v CODED_RESET_DIR=$(CODED_FAULTS)/reset; \
	expect budget 'budget: FAIL' python3 scripts/le1m_budget.py $(CODED_PART)/mlse_coded_preamble.v \
		--top mlse_coded_preamble --budget 100 --what estimator; \
	expect equiv 'exit [1-9]$$' $(MAKE) --no-print-directory coded-pairs-fault; \
	echo "$$caught of 8 faults caught"; \
	test $$caught -eq 8

coded-pairs-fault:
	$(call le1m_pairs,$(CODED_FAULTS)/gate.v,$(CODED_FAULTS)/pairs,$(CODED_SYNTH)/oahu_mlse.v)
