# Oahu-MLSE build

L ?= 4
THREADS ?= 4
BUILD ?= build$(if $(filter-out 4,$(L)),/lanes$(L))
PLATFORM ?= /opt/orfs/flow/platforms/asap7

SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(PLATFORM)/lib/NLDM/fakeram_256x128.lib

SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
RTL := $(sort $(wildcard rtl/*.sv))
SDC := flow/constraints/func.sdc
FLOW_COMMON := flow/config.tcl flow/setup.tcl $(SDC)

include tools/tools.mk

.PHONY: all synth floorplan global place cts grt route final gds frozen handoff handoff-1.0 handoff-1.1 handoff-1.2 signoff clock-report check-final banned-final \
	ci-flow check-place early picture banned clean-layout FORCE
.DELETE_ON_ERROR:

all: place

# Content hashes
# A stage runs again only when the hash of its inputs changes. The hash file
# is rewritten only then, so make's dates follow the content.
define hash_inputs
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(SYNTH_DIR)/oahu_mlse.sha: FORCE
	$(call hash_inputs,$(RTL) tools/synth.tcl $(SDC),L=$(L) $(SYNTHESIS_VERSION))

$(SYNTH_DIR)/oahu_mlse.v: $(SYNTH_DIR)/oahu_mlse.sha
	@test -n "$(RTL)" || { echo "no RTL in rtl/"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR))
	$(call reference,$(SYNTH_DIR))
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/oahu_mlse.v

# Layout stages
layout_env = FLOW_OUT=$(LAYOUT_DIR) FLOW_THREADS=$(THREADS) FLOW_SDC=$(SDC)

$(LAYOUT_DIR)/1_floorplan.sha: $(SYNTH_DIR)/oahu_mlse.v FORCE
	$(call hash_inputs,$(SYNTH_DIR)/oahu_mlse.v $(FLOW_COMMON) flow/floorplan.tcl flow/grid.tcl flow/scan.tcl,$(LAYOUT_VERSION))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha
	$(layout_env) FLOW_NETLIST=$(SYNTH_DIR)/oahu_mlse.v \
		$(call layout,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log)

$(LAYOUT_DIR)/2_global.sha: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call hash_inputs,$(LAYOUT_DIR)/1_floorplan.def $(FLOW_COMMON) flow/global_place.tcl flow/scan.tcl,$(LAYOUT_VERSION))

$(LAYOUT_DIR)/2_global.odb: $(LAYOUT_DIR)/2_global.sha
	$(layout_env) FLOW_DB=$(LAYOUT_DIR)/1_floorplan.odb \
		$(call layout,flow/global_place.tcl,$(LAYOUT_DIR)/2_global.log)

$(LAYOUT_DIR)/3_place.sha: $(LAYOUT_DIR)/2_global.odb FORCE
	$(call hash_inputs,$(LAYOUT_DIR)/2_global.def $(FLOW_COMMON) flow/detail_place.tcl flow/report.tcl,$(LAYOUT_VERSION))

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/3_place.sha
	$(layout_env) FLOW_DB=$(LAYOUT_DIR)/2_global.odb \
		$(call layout,flow/detail_place.tcl,$(LAYOUT_DIR)/3_place.log)
	@cat $(LAYOUT_DIR)/summary.txt

$(LAYOUT_DIR)/4_cts.sha: $(LAYOUT_DIR)/3_place.odb FORCE
	$(call hash_inputs,$(LAYOUT_DIR)/3_place.def $(FLOW_COMMON) flow/clock_tree.tcl flow/repair.tcl flow/scan.tcl scripts/clock_report.tcl,$(LAYOUT_VERSION) $(TREE_OPTIONS))

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/4_cts.sha
	$(layout_env) FLOW_DB=$(LAYOUT_DIR)/3_place.odb FLOW_TREE_OPTIONS="$(TREE_OPTIONS)" \
		$(call layout,flow/clock_tree.tcl,$(LAYOUT_DIR)/4_cts.log)
	@cat $(LAYOUT_DIR)/4_cts_summary.txt $(LAYOUT_DIR)/4_cts_clock.txt

$(LAYOUT_DIR)/5_1_grt.sha: $(LAYOUT_DIR)/4_cts.odb FORCE
	$(call hash_inputs,$(LAYOUT_DIR)/4_cts.def $(FLOW_COMMON) flow/global_route.tcl flow/repair.tcl flow/scan.tcl,$(LAYOUT_VERSION))

$(LAYOUT_DIR)/5_1_grt.odb: $(LAYOUT_DIR)/5_1_grt.sha
	$(layout_env) FLOW_DB=$(LAYOUT_DIR)/4_cts.odb \
		$(call layout,flow/global_route.tcl,$(LAYOUT_DIR)/5_1_grt.log)
	@cat $(LAYOUT_DIR)/5_1_grt_summary.txt

# Detailed routing starts only from a global route whose setup WNS is within
# ROUTE_GATE ps, about 5% of the core clock's period.
ROUTE_GATE ?= 50

$(LAYOUT_DIR)/5_2_route.sha: $(LAYOUT_DIR)/5_1_grt.odb FORCE
	$(call hash_inputs,$(LAYOUT_DIR)/5_1_grt.def $(FLOW_COMMON) flow/detail_route.tcl,$(LAYOUT_VERSION))

$(LAYOUT_DIR)/5_2_route.odb: $(LAYOUT_DIR)/5_2_route.sha
	$(layout_env) FLOW_DB=$(LAYOUT_DIR)/5_1_grt.odb FLOW_ROUTE_GATE=$(ROUTE_GATE) \
		$(call layout,flow/detail_route.tcl,$(LAYOUT_DIR)/5_2_route.log)

$(LAYOUT_DIR)/6_final.sha: $(LAYOUT_DIR)/5_2_route.odb FORCE
	$(call hash_inputs,$(LAYOUT_DIR)/5_2_route.def $(FLOW_COMMON) flow/final.tcl flow/repair.tcl scripts/clock_report.tcl,$(LAYOUT_VERSION))

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_final.sha
	$(layout_env) FLOW_DB=$(LAYOUT_DIR)/5_2_route.odb \
		$(call layout,flow/final.tcl,$(LAYOUT_DIR)/6_final.log)
	@cat $(LAYOUT_DIR)/6_final_summary.txt $(LAYOUT_DIR)/6_final_clock.txt

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
global: $(LAYOUT_DIR)/2_global.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
grt: $(LAYOUT_DIR)/5_1_grt.odb
route: $(LAYOUT_DIR)/5_2_route.odb
final: $(LAYOUT_DIR)/6_final.odb

# GDS
# The cells come in as instances of the kit's layouts. The kit has no layout
# of the SRAM, so it stays an empty cell, a black box with the LEF's pins.
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram_256x128.lef

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(CELL_LEF)" \
		-rd cells="$(CELL_GDS)" -rd design=$(LAYOUT_DIR)/6_final.def -rd top=oahu_mlse \
		-rd out=$@ > $(LAYOUT_DIR)/6_final_gds.log 2>&1 || { tail $(LAYOUT_DIR)/6_final_gds.log; exit 1; }

gds: $(LAYOUT_DIR)/6_final.gds

# Frozen reference
# The first sign-off database, rebuilt into a folder of its own from the
# frozen RTL and the frozen stages' scripts at a pinned thread count. The
# kit-update ECO starts from it and measures its 95% against it, so the
# hashes of its final DEF, netlist and GDS must equal the recorded ones.
FROZEN_BUILD ?= build/frozen
FROZEN_THREADS := 4

frozen:
	$(MAKE) --no-print-directory BUILD=$(FROZEN_BUILD) THREADS=$(FROZEN_THREADS) L=4 gds
	cd $(FROZEN_BUILD)/layout && sha256sum 6_final.def 6_final.v 6_final.gds > ../frozen.sha256.new
	@if cmp -s $(FROZEN_BUILD)/frozen.sha256.new $(FROZEN_BUILD)/frozen.sha256; then rm $(FROZEN_BUILD)/frozen.sha256.new; \
		else mv $(FROZEN_BUILD)/frozen.sha256.new $(FROZEN_BUILD)/frozen.sha256; fi
	@cat $(FROZEN_BUILD)/frozen.sha256
	@cmp -s runs/frozen.sha256 $(FROZEN_BUILD)/frozen.sha256 || \
		{ echo "the frozen database differs from runs/frozen.sha256"; exit 1; }

# Kit update by ECO
# The updated kit is written from the installed one into the ECO's build
# folder. The ECO starts from a copy of the frozen final database and saves
# a database after each stage: the first what-if, the swaps, the new routes
# of the swapped flops' nets with the second what-if, the repair rounds and
# the final views. The frozen stages' scripts are only read.
ECO_BUILD ?= build/eco
KIT_DIR := $(ECO_BUILD)/kit
ECO_DIR := $(ECO_BUILD)/layout
FROZEN_LAYOUT := $(FROZEN_BUILD)/layout
ECO_ROUNDS ?= 3
ECO_COMMON := flow/config.tcl flow/eco_setup.tcl flow/constraints/func.sdc flow/constraints/shift.sdc
KIT_FILES := $(KIT_DIR)/banned.txt $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/setRC.tcl
eco_env = FLOW_OUT=$(ECO_DIR) FLOW_THREADS=$(THREADS) FLOW_KIT=$(KIT_DIR)

.PHONY: eco-picture eco-scan-shift eco-reset-sim eco-vt-share eco-check-final kit rc-example eco-whatif eco-swap eco-reroute eco-repair eco-final eco eco-gds eco-measure eco-clock-report eco-timing

$(FROZEN_BUILD)/frozen.sha256: FORCE
	$(MAKE) --no-print-directory frozen

KIT_SOURCES := $(sort $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_*_nldm_*.lib*)))) \
	$(PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PLATFORM)/rcx_patterns.rules $(PLATFORM)/setRC.tcl

$(KIT_DIR)/kit.sha: FORCE
	$(call hash_inputs,scripts/kit_update.py scripts/count_banned.py,$(KIT_SOURCES))

# A Liberty file left from an older kit would fail the script's count of
# lib/, so the folder is cleared first.
$(KIT_DIR)/banned.txt: $(KIT_DIR)/kit.sha
	rm -rf $(KIT_DIR)/lib
	python3 scripts/kit_update.py --platform $(PLATFORM) --out $(KIT_DIR) --jobs $(THREADS)

kit: $(KIT_DIR)/banned.txt

# Views of the banned cells that the frozen layout holds. The sign-off
# command's frozen check reads the start layout with the ECO's Liberty, in
# which those cells no longer exist, so they are given to it beside the
# updated kit. No ECO instance uses them (eco-measure).
FROZEN_VIEWS := $(ECO_BUILD)/frozen_views

$(FROZEN_VIEWS)/frozen_views_SS.lib: $(FROZEN_BUILD)/frozen.sha256 scripts/frozen_views.py scripts/kit_update.py
	python3 scripts/frozen_views.py $(FROZEN_LAYOUT)/6_final.def --platform $(PLATFORM) --out $(FROZEN_VIEWS)

# Capacitance of three nets of the routed frozen layout with the installed
# and the updated extraction rules
rc-example: $(KIT_DIR)/banned.txt $(FROZEN_BUILD)/frozen.sha256
	FLOW_PLATFORM=$(PLATFORM) FLOW_DEF=$(FROZEN_LAYOUT)/6_final.def FLOW_RULES=$(KIT_DIR)/rcx_patterns.rules \
		openroad -no_init -no_splash -exit scripts/rc_example.tcl > $(KIT_DIR)/rc_example.log 2>&1 || \
		{ tail $(KIT_DIR)/rc_example.log; exit 1; }
	@tail -5 $(KIT_DIR)/rc_example.log

$(ECO_DIR)/eco_0_whatif.sha: $(FROZEN_BUILD)/frozen.sha256 $(KIT_DIR)/banned.txt FORCE
	$(call hash_inputs,$(FROZEN_BUILD)/frozen.sha256 $(KIT_FILES) $(ECO_COMMON) flow/eco_whatif.tcl,$(LAYOUT_VERSION))

$(ECO_DIR)/eco_0_whatif_timing.txt: $(ECO_DIR)/eco_0_whatif.sha
	$(eco_env) FLOW_DB=$(FROZEN_LAYOUT)/6_final.odb FLOW_LIBRARIES=installed \
		$(call layout,flow/eco_whatif.tcl,$(ECO_DIR)/eco_0_whatif.log)

$(ECO_DIR)/eco_1_swap.sha: $(FROZEN_BUILD)/frozen.sha256 $(KIT_DIR)/banned.txt FORCE
	$(call hash_inputs,$(FROZEN_BUILD)/frozen.sha256 $(KIT_FILES) $(ECO_COMMON) flow/eco_swap.tcl \
		scripts/eco_padding_nets.py,$(LAYOUT_VERSION))

$(ECO_DIR)/eco_1_swap.odb: $(ECO_DIR)/eco_1_swap.sha
	python3 scripts/eco_padding_nets.py $(FROZEN_LAYOUT)/6_final.def --lef $(CELL_LEF) \
		--out $(ECO_DIR)/eco_padding_nets.txt
	$(eco_env) FLOW_DB=$(FROZEN_LAYOUT)/6_final.odb \
		$(call layout,flow/eco_swap.tcl,$(ECO_DIR)/eco_1_swap.log)
	@cat $(ECO_DIR)/eco_1_swap_summary.txt

$(ECO_DIR)/eco_2_reroute.sha: $(ECO_DIR)/eco_1_swap.odb FORCE
	$(call hash_inputs,$(ECO_DIR)/eco_1_swap.def $(KIT_FILES) $(ECO_COMMON) flow/eco_reroute.tcl,$(LAYOUT_VERSION))

$(ECO_DIR)/eco_2_reroute.odb: $(ECO_DIR)/eco_2_reroute.sha
	$(eco_env) FLOW_DB=$(ECO_DIR)/eco_1_swap.odb \
		$(call layout,flow/eco_reroute.tcl,$(ECO_DIR)/eco_2_reroute.log)
	@cat $(ECO_DIR)/eco_2_reroute_summary.txt

$(ECO_DIR)/eco_3_repair.sha: $(ECO_DIR)/eco_2_reroute.odb FORCE
	$(call hash_inputs,$(ECO_DIR)/eco_2_reroute.def $(KIT_FILES) $(ECO_COMMON) flow/eco_repair.tcl,$(LAYOUT_VERSION) $(ECO_ROUNDS))

$(ECO_DIR)/eco_3_repair.odb: $(ECO_DIR)/eco_3_repair.sha
	$(eco_env) FLOW_DB=$(ECO_DIR)/eco_2_reroute.odb FLOW_SPEF=$(ECO_DIR)/eco_2_reroute.spef FLOW_ROUNDS=$(ECO_ROUNDS) \
		$(call layout,flow/eco_repair.tcl,$(ECO_DIR)/eco_3_repair.log)

$(ECO_DIR)/eco_final.sha: $(ECO_DIR)/eco_3_repair.odb FORCE
	$(call hash_inputs,$(ECO_DIR)/eco_3_repair.def $(KIT_FILES) $(ECO_COMMON) flow/eco_final.tcl,$(LAYOUT_VERSION))

$(ECO_DIR)/eco_final.odb: $(ECO_DIR)/eco_final.sha
	$(eco_env) FLOW_DB=$(ECO_DIR)/eco_3_repair.odb \
		$(call layout,flow/eco_final.tcl,$(ECO_DIR)/eco_final.log)
	@cat $(ECO_DIR)/eco_final_timing.txt

$(ECO_DIR)/eco_final.gds: $(ECO_DIR)/eco_final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(CELL_LEF)" \
		-rd cells="$(CELL_GDS)" -rd design=$(ECO_DIR)/eco_final.def -rd top=oahu_mlse \
		-rd out=$@ > $(ECO_DIR)/eco_final_gds.log 2>&1 || { tail $(ECO_DIR)/eco_final_gds.log; exit 1; }

eco-whatif: $(ECO_DIR)/eco_0_whatif_timing.txt
eco-swap: $(ECO_DIR)/eco_1_swap.odb
eco-reroute: $(ECO_DIR)/eco_2_reroute.odb
eco-repair: $(ECO_DIR)/eco_3_repair.odb
eco-final: $(ECO_DIR)/eco_final.odb
eco-gds: $(ECO_DIR)/eco_final.gds $(FROZEN_VIEWS)/frozen_views_SS.lib
eco: eco-whatif eco-gds

# Clock skew, insertion delay and port registers of the ECO layout. The
# report reads the installed Liberty, whose cells that the ECO uses are
# those of the updated kit, with the ECO's own extraction.
eco-clock-report: $(ECO_DIR)/eco_final.odb
	FLOW_OUT=$(ECO_DIR) FLOW_THREADS=$(THREADS) FLOW_SDC=$(SDC) FLOW_DB=$(ECO_DIR)/eco_final.odb \
		FLOW_SPEF=$(ECO_DIR)/eco_final.spef $(call layout,scripts/clock_report.tcl,$(ECO_DIR)/clock_report.log)

# The sign-off command's timing group on the ECO layout, which the ECO's
# repair loop runs before a whole sign-off
eco-timing: $(ECO_DIR)/eco_final.gds
	signoff run signoff/oahu_mlse_eco.toml -j $(SIGNOFF_JOBS) -D build=$(ECO_BUILD) -D frozen=$(FROZEN_BUILD) \
		--only timing --out $(ECO_BUILD)/signoff/timing

# LE 1M frequency ECO (release 1.1)
# The frozen RTL and bench are only read: make copies them into the build
# folder and applies the patches of eco/le1m there. The functional ECO
# starts from the kit-update ECO's final database, and its stages are in
# flow/le1m.mk.
LE1M_BUILD ?= build/le1m
LE1M_SRC := $(LE1M_BUILD)/src
LE1M_PATCHES := $(sort $(wildcard eco/le1m/*.patch))

.PHONY: le1m-src le1m-load-check le1m-mutant-check

$(LE1M_SRC)/src.sha: FORCE
	$(call hash_inputs,$(RTL) tb/oahu_mlse_tb.sv $(LE1M_PATCHES),$(LE1M_PATCHES))

$(LE1M_SRC)/patched: $(LE1M_SRC)/src.sha
	rm -rf $(LE1M_SRC)/rtl $(LE1M_SRC)/tb
	cp -r rtl tb $(LE1M_SRC)/
	for patch in $(LE1M_PATCHES); do \
		patch -d $(LE1M_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	touch $@

le1m-src: $(LE1M_SRC)/patched

# Every bench run of the level with the preamble load check bound into the
# context store, on the patched RTL and then on a copy with the fault, in
# which the check must fire
LE1M_LOAD_DIR ?= $(LE1M_BUILD)/load_check
LE1M_LOAD_FAULT := eco/le1m/faults/angle_step.patch

le1m-load-check: $(LE1M_SRC)/patched
	python3 scripts/le1m_load_check.py --rtl $(LE1M_SRC)/rtl --out $(LE1M_LOAD_DIR)/clean --threads $(THREADS)
	python3 scripts/le1m_load_check.py --rtl $(LE1M_SRC)/rtl --fault $(LE1M_LOAD_FAULT) \
		--out $(LE1M_LOAD_DIR)/angle_step --threads $(THREADS)

# The estimator's surviving mutant, mac_on held at 1 in its unmarked arm,
# must leave every context write-back of the twelve runs as it is on the
# patched RTL, with cycle, address and all 256 bits. The angle-table fault
# must change at least one.
LE1M_TRACE_DIR ?= $(LE1M_BUILD)/trace_compare
LE1M_MUTANT := eco/le1m/faults/mac_on.patch

le1m-mutant-check: $(LE1M_SRC)/patched
	python3 scripts/le1m_trace_compare.py --rtl $(LE1M_SRC)/rtl --patch $(LE1M_MUTANT) \
		--out $(LE1M_TRACE_DIR)/mac_on --threads $(THREADS)
	python3 scripts/le1m_trace_compare.py --rtl $(LE1M_SRC)/rtl --fault $(LE1M_LOAD_FAULT) \
		--out $(LE1M_TRACE_DIR)/angle_step --threads $(THREADS)

-include flow/le1m.mk
-include flow/coded.mk
-include flow/coded_eco.mk

# Power re-spin (release 2.0)
# The level's RTL is its own tree in r2/rtl, with the 1.1 and 1.2 changes
# folded in. Its bench is release 1.2's: the frozen bench with the 1.1
# bench patch, written into the build folder.
R2_BUILD ?= build/r2
R2_SRC := $(R2_BUILD)/src
R2_RTL := $(sort $(wildcard r2/rtl/*.sv))

.PHONY: r2-bench

$(R2_SRC)/bench.sha: FORCE
	$(call hash_inputs,tb/oahu_mlse_tb.sv eco/le1m/tb.patch,)

$(R2_SRC)/tb/oahu_mlse_tb.sv: $(R2_SRC)/bench.sha
	rm -rf $(R2_SRC)/tb
	mkdir -p $(R2_SRC)/tb
	cp tb/oahu_mlse_tb.sv $(R2_SRC)/tb/
	patch -d $(R2_SRC) -p1 --no-backup-if-mismatch --quiet < eco/le1m/tb.patch

r2-bench: $(R2_SRC)/tb/oahu_mlse_tb.sv

# Release 1.2's die area and pins, which the re-spin's floorplan reads from
# r2/pins.def, written again from the 1.2 database (the file must not change)
.PHONY: r2-pin-file r2-rtl-equiv

r2-pin-file: $(CODED_DIR)/coded_5_final.odb
	python3 scripts/r2_pin_file.py $(CODED_DIR)/coded_5_final.def --out r2/pins.def
	git diff --exit-code r2/pins.def

# The globally placed netlist of the level against its RTL, scan_en at 0 and
# the scan outputs taken off
r2-rtl-equiv: $(R2_BUILD)/layout/2_global.odb
	$(call le1m_equivalence,$(R2_BUILD)/layout/2_global.v,$(R2_BUILD)/checks/equiv_rtl,$(R2_RTL),$(R2_BUILD)/synth/stages)

-include flow/r2.mk
-include flow/r2_checks.mk
-include flow/r2_ports.mk
-include flow/r2_ties.mk
-include flow/r2_slow_loop.mk
-include flow/r2_bound_checks.mk

# ECO measures
# Kept placement, held macros and banned cells of the ECO against the frozen
# layout, which the sign-off command does not measure
eco-measure: $(ECO_DIR)/eco_final.odb
	python3 scripts/eco_measure.py $(FROZEN_LAYOUT)/6_final.def $(ECO_DIR)/eco_final.def --netlist $(ECO_DIR)/eco_final.v

# Hand-off views
# The views come from a database under the updated kit: release 2.0's from
# the re-spin (make handoff, into build/r2/handoff), release 1.2's from the
# coded-mode ECO (make handoff-1.2, into build/coded/handoff), release 1.1's
# from the LE 1M ECO (make handoff-1.1, into build/le1m/handoff) and release
# 1.0's from the kit-update ECO (make handoff-1.0, into build/eco/handoff).
# Each Liberty view comes from a session with its corner alone, and from the
# functional constraints without set_driving_cell, whose slow cell would be
# counted into every arc of the model. The kit has one set of extraction
# rules, so the SPEF of both corners is the same extraction.
HANDOFF_VIEWS := .gds .lef .v _SS.spef _FF.spef _func.sdc _shift.sdc _SS.lib _FF.lib

# $(call handoff_rules,FOLDER,DATABASE WITHOUT ITS SUFFIX)
define handoff_rules
$(1)/oahu_mlse.gds: $(2).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/oahu_mlse.%: $(2).odb
	@mkdir -p $$(@D)
	cp $(2).$$* $$@

$(1)/oahu_mlse_%.spef: $(2).odb
	@mkdir -p $$(@D)
	cp $(2)_$$*.spef $$@

$(1)/oahu_mlse_%.sdc: $(2).odb
	@mkdir -p $$(@D)
	cp $(2)_$$*.sdc $$@

$(1)/model.sdc: $(SDC)
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$(1)/oahu_mlse_%.lib: $(2).odb $(1)/model.sdc flow/eco_timing_model.tcl
	FLOW_OUT=$(1) FLOW_THREADS=$(THREADS) FLOW_KIT=$(KIT_DIR) FLOW_SDC=$(1)/model.sdc \
		FLOW_CORNER=$$* FLOW_DB=$(2).odb FLOW_SPEF=$(2)_$$*.spef FLOW_MODEL=$$@ \
		$$(call layout,flow/eco_timing_model.tcl,$(1)/model_$$*.log)
endef

HANDOFF_DIR := $(ECO_BUILD)/handoff
HANDOFF := $(addprefix $(HANDOFF_DIR)/oahu_mlse,$(HANDOFF_VIEWS))
$(eval $(call handoff_rules,$(HANDOFF_DIR),$(ECO_DIR)/eco_final))

handoff-1.0: $(HANDOFF)

LE1M_HANDOFF_DIR := $(LE1M_BUILD)/handoff
LE1M_HANDOFF := $(addprefix $(LE1M_HANDOFF_DIR)/oahu_mlse,$(HANDOFF_VIEWS))
$(eval $(call handoff_rules,$(LE1M_HANDOFF_DIR),$(LE1M_DIR)/le1m_5_final))

handoff-1.1: $(LE1M_HANDOFF)

CODED_HANDOFF_DIR := $(CODED_BUILD)/handoff
CODED_HANDOFF := $(addprefix $(CODED_HANDOFF_DIR)/oahu_mlse,$(HANDOFF_VIEWS))
$(eval $(call handoff_rules,$(CODED_HANDOFF_DIR),$(CODED_DIR)/coded_5_final))

handoff-1.2: $(CODED_HANDOFF)

# Release 2.0's views come from the re-spin's own final database.
R2_HANDOFF_DIR := $(R2_BUILD)/handoff
R2_HANDOFF := $(addprefix $(R2_HANDOFF_DIR)/oahu_mlse,$(HANDOFF_VIEWS))

$(R2_BUILD)/layout/6_final_SS.spef $(R2_BUILD)/layout/6_final_FF.spef $(R2_BUILD)/layout/6_final_func.sdc \
		$(R2_BUILD)/layout/6_final_shift.sdc &: $(R2_BUILD)/layout/6_final.odb flow/r2_views.tcl
	FLOW_OUT=$(R2_BUILD)/layout FLOW_THREADS=$(THREADS) FLOW_KIT=$(KIT_DIR) FLOW_OUTLINE=$(R2_OUTLINE) \
		FLOW_DB=$(R2_BUILD)/layout/6_final.odb \
		$(call layout,flow/r2_views.tcl,$(R2_BUILD)/layout/6_final_views.log)

$(eval $(call handoff_rules,$(R2_HANDOFF_DIR),$(R2_BUILD)/layout/6_final))

$(foreach corner,SS FF,$(eval $(R2_HANDOFF_DIR)/oahu_mlse_$(corner).spef $(R2_HANDOFF_DIR)/oahu_mlse_$(corner).lib: \
	$(R2_BUILD)/layout/6_final_$(corner).spef))
$(foreach mode,func shift,$(eval $(R2_HANDOFF_DIR)/oahu_mlse_$(mode).sdc: $(R2_BUILD)/layout/6_final_$(mode).sdc))

handoff: $(R2_HANDOFF)

# Clock skew, insertion delay and port registers of the final layout
clock-report: $(LAYOUT_DIR)/6_final.odb
	$(layout_env) FLOW_DB=$(LAYOUT_DIR)/6_final.odb FLOW_SPEF=$(LAYOUT_DIR)/6_final.spef \
		$(call layout,scripts/clock_report.tcl,$(LAYOUT_DIR)/clock_report.log)

# Floorplan and scan targets on the routed layout, before fill takes the
# spare sites beside the scan flops (the kit update removes fill first)
check-final: $(LAYOUT_DIR)/6_final.odb
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/5_2_route.def

# Sign-off
# The five levels, one after the other, since a whole sign-off takes about
# 36 GB: the frozen database under the installed kit with its own checks,
# then the kit-update ECO, the LE 1M ECO, the coded-mode ECO and the power
# re-spin under the updated kit, each with its own checks. Every check runs, and the target
# fails if any of them failed.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
# Flags for the re-spin's level alone. The sign-off command takes --release
# only in a run without --record, so a release runs apart, after the record.
R2_SIGNOFF_FLAGS ?=
OWN_CHECKS := scan-shift reset-sim vt-share check-final banned-final clock-report
ECO_CHECKS := eco-measure eco-scan-shift eco-reset-sim eco-vt-share eco-check-final eco-clock-report
LE1M_OWN_CHECKS := le1m-checks le1m-load-check
CODED_OWN_CHECKS := coded-checks coded-load-check
R2_LEVEL_CHECKS := r2-checks

signoff:
	status=0; \
	$(MAKE) --no-print-directory frozen || status=1; \
	signoff run signoff/oahu_mlse.toml -j $(SIGNOFF_JOBS) -D build=$(FROZEN_BUILD) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory BUILD=$(FROZEN_BUILD) $$check || status=1; done; \
	$(MAKE) --no-print-directory eco handoff-1.0 || status=1; \
	signoff run signoff/oahu_mlse_eco.toml -j $(SIGNOFF_JOBS) -D build=$(ECO_BUILD) -D frozen=$(FROZEN_BUILD) \
		$(SIGNOFF_FLAGS) || status=1; \
	for check in $(ECO_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory le1m handoff-1.1 || status=1; \
	signoff run signoff/oahu_mlse_le1m.toml -j $(SIGNOFF_JOBS) -D build=$(LE1M_BUILD) -D eco=$(ECO_BUILD) \
		$(SIGNOFF_FLAGS) || status=1; \
	for check in $(LE1M_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory coded handoff-1.2 || status=1; \
	signoff run signoff/oahu_mlse_coded.toml -j $(SIGNOFF_JOBS) -D build=$(CODED_BUILD) -D le1m=$(LE1M_BUILD) \
		-D eco=$(ECO_BUILD) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(CODED_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory r2-bench r2-gds handoff || status=1; \
	signoff run signoff/oahu_mlse_r2.toml -j $(SIGNOFF_JOBS) -D build=$(R2_BUILD) -D eco=$(ECO_BUILD) \
		-D coded=$(CODED_BUILD) $(SIGNOFF_FLAGS) $(R2_SIGNOFF_FLAGS) || status=1; \
	for check in $(R2_LEVEL_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Own checks of the ECO layout. The scan chains and the reset paths are
# those of the frozen layout, so the frozen chain table serves.
ECO_CHECKS_DIR := $(ECO_BUILD)/checks

eco-scan-shift: $(ECO_DIR)/eco_final.odb
	$(MAKE) --no-print-directory BUILD=$(FROZEN_BUILD) scan-shift SCAN_NETLIST=$(ECO_DIR)/eco_final.v \
		SCAN_CHAINS=$(FROZEN_LAYOUT)/scan_chains.txt SCAN_DIR=$(ECO_CHECKS_DIR)/scan_shift

eco-reset-sim: $(ECO_DIR)/eco_final.odb
	$(MAKE) --no-print-directory BUILD=$(FROZEN_BUILD) reset-sim RESET_NETLIST=$(ECO_DIR)/eco_final.v \
		RESET_DIR=$(ECO_CHECKS_DIR)/reset

eco-vt-share: $(ECO_DIR)/eco_final.odb
	python3 scripts/vt_share.py $(ECO_DIR)/eco_final.def

# Floorplan and scan targets on the routed ECO layout, before fill
eco-check-final: $(ECO_DIR)/eco_final.odb
	python3 scripts/check_floorplan.py --eco $(ECO_DIR)/eco_3_repair.def
	python3 scripts/check_floorplan.py --eco --self-test $(ECO_DIR)/eco_3_repair.def

# The final layout's banned cells must be its SDFHx1 scan flops alone.
banned-final: $(LAYOUT_DIR)/6_final.odb
	python3 scripts/count_banned.py $(LAYOUT_DIR)/6_final.def > $(LAYOUT_DIR)/6_final_banned.txt
	@cat $(LAYOUT_DIR)/6_final_banned.txt
	@! grep -vE '^(cell |SDFHx1_|total )' $(LAYOUT_DIR)/6_final_banned.txt > /dev/null || \
		{ echo "banned cells other than the SDFHx1 scan flops"; exit 1; }

# Continuous integration: through global placement, then the checks. The
# re-spin's mutant check runs its twelve bench runs at CI_JOBS at a time.
MODES := func shift
CI_JOBS ?= 12

ci-flow: $(LAYOUT_DIR)/2_global.odb
	for mode in $(MODES); do \
		FLOW_OUT=$(LAYOUT_DIR) FLOW_THREADS=$(THREADS) FLOW_SDC=flow/constraints/$$mode.sdc \
		FLOW_DB=$(LAYOUT_DIR)/2_global.odb $(call layout,flow/check.tcl,$(LAYOUT_DIR)/check_$$mode.log) || exit 1; \
	done
	python3 scripts/check_floorplan.py --global $(LAYOUT_DIR)/2_global.def
	python3 scripts/check_floorplan.py --global --self-test $(LAYOUT_DIR)/2_global.def

# Floorplan and scan targets on the placed layout
check-place: $(LAYOUT_DIR)/3_place.odb
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/3_place.def

# Sign-off constraints and taps on the placed layout
early: $(LAYOUT_DIR)/3_place.odb
	signoff run signoff/oahu_mlse.toml -D build=$(BUILD) --early $(LAYOUT_DIR)/3_place.def

# Layout picture
picture: $(LAYOUT_DIR)/layout.png

$(LAYOUT_DIR)/layout.png: $(LAYOUT_DIR)/3_place.odb flow/picture.tcl
	FLOW_DEF=$(LAYOUT_DIR)/3_place.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	convert $@ -resize 900x -colors 32 $@

# Picture of the ECO layout, before fill, which would cover the rows
eco-picture: $(ECO_DIR)/eco_picture.png

$(ECO_DIR)/eco_picture.png: $(ECO_DIR)/eco_3_repair.odb flow/picture.tcl
	FLOW_DEF=$(ECO_DIR)/eco_3_repair.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture.tcl > $(ECO_DIR)/picture.log 2>&1
	convert $@ -resize 900x -colors 32 $@

# Cells that the kit update bans
banned: $(LAYOUT_DIR)/3_place.odb
	python3 scripts/count_banned.py $(LAYOUT_DIR)/3_place.def

clean-layout:
	rm -rf $(LAYOUT_DIR)

FORCE:

# Own checks and continuous integration
# Equivalence, scan shift, reset simulation and SLVT share, with the tool
# commands in tools/equiv.mk and tools/sim.mk. Each check fails once on a
# broken input in check-faults (see tests/faults/README.rst).

include tools/equiv.mk tools/sim.mk

.PHONY: equiv scan-shift reset-sim vt-share merge-check merge-mutant-check check-faults ci

CHECKS_DIR := $(BUILD)/checks
CHECK_STAGE ?= 6_final
EQUIV_NETLIST ?= $(LAYOUT_DIR)/2_global.v
EQUIV_DIR ?= $(CHECKS_DIR)/equiv
SCAN_NETLIST ?= $(LAYOUT_DIR)/$(CHECK_STAGE).v
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_DIR ?= $(CHECKS_DIR)/scan_shift
SCAN_SIMULATOR ?= $(scan_simulator)
RESET_NETLIST ?= $(SYNTH_DIR)/oahu_mlse.v
RESET_DIR ?= $(CHECKS_DIR)/reset
VT_LAYOUT ?= $(LAYOUT_DIR)/$(CHECK_STAGE).def

# Equivalence of the last netlist of the CI flow with the RTL
equiv: $(LAYOUT_DIR)/2_global.odb
	$(call equivalence,$(EQUIV_NETLIST),$(EQUIV_DIR))

# Every chain shifted in the simulator on the final netlist
# CHECK_STAGE=3_place runs this and vt-share on the placed layout, and
# SCAN_SIMULATOR=icarus runs Icarus Verilog instead.
scan-shift: $(LAYOUT_DIR)/$(CHECK_STAGE).odb
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_DIR) \
		--simulator '$(SCAN_SIMULATOR)'

# Handshake outputs after both resets, in four states
reset-sim: $(SYNTH_DIR)/oahu_mlse.v
	rm -rf $(RESET_DIR)
	python3 scripts/cell_models.py $(RESET_DIR)/cells > /dev/null
	$(call reset_simulation,$(RESET_NETLIST),$(RESET_DIR))

vt-share: $(LAYOUT_DIR)/$(CHECK_STAGE).odb
	python3 scripts/vt_share.py $(VT_LAYOUT)

# Every bench run on the RTL, with the merge-queue check bound into the
# scheduler and the survivor-read check bound into the top
MERGE_RTL ?= rtl
MERGE_DIR ?= $(CHECKS_DIR)/merge_check

merge-check:
	python3 scripts/merge_check.py --rtl $(MERGE_RTL) --out $(MERGE_DIR) --threads $(THREADS)

# The surviving mutant that holds merge_done at 1, run with both checks
# bound: every run must pass, which shows the mutant harmless in them
MUTANT_DIR := $(CHECKS_DIR)/merge_done

merge-mutant-check:
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)
	cp -r rtl $(MUTANT_DIR)/
	patch -s -d $(MUTANT_DIR) -p1 < tests/faults/merge_done.patch
	$(MAKE) --no-print-directory merge-check MERGE_RTL=$(MUTANT_DIR)/rtl MERGE_DIR=$(MUTANT_DIR)/check

# Broken inputs
# Every check must fail on its own fault, with the message that names it.
FAULTS_DIR := $(CHECKS_DIR)/faults

check-faults: $(LAYOUT_DIR)/2_global.odb $(LAYOUT_DIR)/$(CHECK_STAGE).odb $(SYNTH_DIR)/oahu_mlse.v
	rm -rf $(FAULTS_DIR)
	python3 tests/faults/make_faults.py gate $(LAYOUT_DIR)/2_global.v $(FAULTS_DIR)/gate.v
	python3 tests/faults/make_faults.py chains $(LAYOUT_DIR)/scan_chains.txt $(FAULTS_DIR)/chains.txt
	python3 tests/faults/make_faults.py open $(SYNTH_DIR)/oahu_mlse.v $(FAULTS_DIR)/open.v
	python3 tests/faults/make_faults.py vt $(LAYOUT_DIR)/$(CHECK_STAGE).def $(FAULTS_DIR)/vt.def
	python3 tests/faults/make_faults.py eco_moved $(LAYOUT_DIR)/$(CHECK_STAGE).def $(FAULTS_DIR)/eco_moved.def
	python3 tests/faults/make_faults.py eco_added $(LAYOUT_DIR)/$(CHECK_STAGE).def $(FAULTS_DIR)/eco_added.def
	python3 tests/faults/make_faults.py eco_macro $(LAYOUT_DIR)/$(CHECK_STAGE).def $(FAULTS_DIR)/eco_macro.def
	python3 tests/faults/make_faults.py eco_banned $(LAYOUT_DIR)/$(CHECK_STAGE).def $(FAULTS_DIR)/eco_banned.def
	mkdir -p $(FAULTS_DIR)/merge_ready
	cp -r rtl $(FAULTS_DIR)/merge_ready/
	patch -s -d $(FAULTS_DIR)/merge_ready -p1 < tests/faults/merge_ready.patch
	mkdir -p $(FAULTS_DIR)/late_write
	cp -r rtl $(FAULTS_DIR)/late_write/
	patch -s -d $(FAULTS_DIR)/late_write -p1 < tests/faults/late_write.patch
	@caught=0; \
	expect() { name=$$1; pattern=$$2; shift 2; \
		if "$$@" > $(FAULTS_DIR)/$$name.log 2>&1; then echo "$$name: not caught"; \
		elif grep -q -- "$$pattern" $(FAULTS_DIR)/$$name.log; then caught=$$((caught + 1)); \
			echo "$$name: caught"; grep -m 3 -- "$$pattern" $(FAULTS_DIR)/$$name.log; \
		else echo "$$name: failed without '$$pattern', see $(FAULTS_DIR)/$$name.log"; fi; }; \
	expect equiv 'exit 1$$' $(MAKE) --no-print-directory equiv \
		EQUIV_NETLIST=$(FAULTS_DIR)/gate.v EQUIV_DIR=$(FAULTS_DIR)/equiv; \
	expect scan_shift 'chains FAIL' $(MAKE) --no-print-directory scan-shift \
		SCAN_CHAINS=$(FAULTS_DIR)/chains.txt SCAN_DIR=$(FAULTS_DIR)/scan_shift; \
	expect reset_sim 'RESET FAIL' $(MAKE) --no-print-directory reset-sim \
		RESET_NETLIST=$(FAULTS_DIR)/open.v RESET_DIR=$(FAULTS_DIR)/reset; \
	expect vt_share 'vt share: FAIL' python3 scripts/vt_share.py $(FAULTS_DIR)/vt.def; \
	expect eco_moved 'placement kept: FAIL' python3 scripts/eco_measure.py \
		$(LAYOUT_DIR)/$(CHECK_STAGE).def $(FAULTS_DIR)/eco_moved.def; \
	expect eco_added 'placement kept: FAIL, [0-9]* kept is [0-9.]*% of the ECO' python3 scripts/eco_measure.py \
		$(LAYOUT_DIR)/$(CHECK_STAGE).def $(FAULTS_DIR)/eco_added.def; \
	expect eco_macro 'macros: FAIL' python3 scripts/eco_measure.py \
		$(LAYOUT_DIR)/$(CHECK_STAGE).def $(FAULTS_DIR)/eco_macro.def; \
	expect eco_banned 'banned: FAIL.*NAND2xp5_ASAP7_75t_R' python3 scripts/eco_measure.py \
		$(LAYOUT_DIR)/$(CHECK_STAGE).def $(FAULTS_DIR)/eco_banned.def; \
	expect merge_check 'merge queue: a merge waits while the survivor store is busy' $(MAKE) --no-print-directory merge-check \
		MERGE_RTL=$(FAULTS_DIR)/merge_ready/rtl MERGE_DIR=$(FAULTS_DIR)/merge_check; \
	expect late_write 'survivor read: a traceback reads word .* before its merge is written' $(MAKE) --no-print-directory merge-check \
		MERGE_RTL=$(FAULTS_DIR)/late_write/rtl MERGE_DIR=$(FAULTS_DIR)/late_write_check; \
	echo "$$caught of 10 faults caught"; \
	test $$caught -eq 10

# Continuous integration, called by .ci/run
# Every step runs and is counted. The equivalence and early steps need the
# globally placed layout, so they fail at once if the flow left none.
# The LE 1M level's corners are the updated kit's, which its steps write
# first (make kit). The kit-update ECO's corners also read a Liberty of the
# banned cell that the frozen layout holds; without a frozen build, CI
# writes it from its own globally placed layout, which holds the same cell.
ci:
	@passed=0; failed=0; \
	step() { name=$$1; shift; start=$$(date +%s); echo "=== $$name"; \
		if "$$@"; then passed=$$((passed + 1)); result=pass; else failed=$$((failed + 1)); result=FAIL; fi; \
		echo "=== $$name: $$result in $$(($$(date +%s) - start)) s"; }; \
	placed() { test -f $(LAYOUT_DIR)/2_global.odb -a -f $(LAYOUT_DIR)/2_global.v || \
		{ echo "no globally placed layout"; return 1; }; }; \
	equivalence() { placed && $(MAKE) --no-print-directory equiv; }; \
	early() { placed && signoff run signoff/oahu_mlse.toml -j $(THREADS) -D build=$(BUILD) \
		--early $(LAYOUT_DIR)/2_global.def --out $(BUILD)/signoff/ci-early; }; \
	eco_early() { placed && $(MAKE) --no-print-directory kit && \
		{ test -f $(FROZEN_VIEWS)/frozen_views_SS.lib || python3 scripts/frozen_views.py $(LAYOUT_DIR)/2_global.def \
			--platform $(PLATFORM) --out $(FROZEN_VIEWS); } && \
		signoff run signoff/oahu_mlse_eco.toml -j $(THREADS) -D build=$(ECO_BUILD) -D frozen=$(FROZEN_BUILD) \
		--early $(BUILD)/synth/oahu_mlse.v --out $(BUILD)/signoff/ci-eco-early; }; \
	le1m_function() { $(MAKE) --no-print-directory kit le1m-src && \
		signoff run signoff/oahu_mlse_le1m.toml -j $(THREADS) -D build=$(LE1M_BUILD) -D eco=$(ECO_BUILD) \
		--only lock,design,bench --out $(BUILD)/signoff/ci-le1m-function; }; \
	coded_function() { $(MAKE) --no-print-directory kit coded-src && \
		signoff run signoff/oahu_mlse_coded.toml -j $(THREADS) -D build=$(CODED_BUILD) -D le1m=$(LE1M_BUILD) \
		-D eco=$(ECO_BUILD) --only lock,design,bench --out $(BUILD)/signoff/ci-coded-function; }; \
	coded_early() { $(MAKE) --no-print-directory kit coded-synth && \
		signoff run signoff/oahu_mlse_coded.toml -j $(THREADS) -D build=$(CODED_BUILD) -D le1m=$(LE1M_BUILD) \
		-D eco=$(ECO_BUILD) --early $(CODED_BUILD)/synth/oahu_mlse.v --out $(BUILD)/signoff/ci-coded-early; }; \
	le1m_early() { $(MAKE) --no-print-directory kit le1m-synth && \
		signoff run signoff/oahu_mlse_le1m.toml -j $(THREADS) -D build=$(LE1M_BUILD) -D eco=$(ECO_BUILD) \
		--early $(LE1M_BUILD)/synth/oahu_mlse.v --out $(BUILD)/signoff/ci-le1m-early; }; \
	r2_function() { $(MAKE) --no-print-directory kit r2-bench && \
		signoff run signoff/oahu_mlse_r2.toml -j $(CI_JOBS) -D build=$(R2_BUILD) -D eco=$(ECO_BUILD) \
		-D coded=$(CODED_BUILD) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-r2-function; }; \
	r2_flow() { $(MAKE) --no-print-directory r2-global && \
		for mode in $(MODES); do \
			FLOW_OUT=$(R2_BUILD)/layout FLOW_THREADS=$(THREADS) FLOW_KIT=$(KIT_DIR) FLOW_OUTLINE=r2/pins.def \
			FLOW_SETUP=flow/r2/setup.tcl FLOW_MODE=$$mode FLOW_SDC=flow/constraints/$$mode.sdc \
			FLOW_DB=$(R2_BUILD)/layout/2_global.odb \
			$(call layout,flow/check.tcl,$(R2_BUILD)/layout/check_$$mode.log) || return 1; \
		done && \
		python3 scripts/check_floorplan.py --global --eco $(R2_BUILD)/layout/2_global.def && \
		python3 scripts/check_floorplan.py --global --eco --self-test $(R2_BUILD)/layout/2_global.def; }; \
	r2_early() { test -f $(R2_BUILD)/layout/2_global.def || { echo "no globally placed layout of the re-spin"; return 1; }; \
		signoff run signoff/oahu_mlse_r2.toml -j $(THREADS) -D build=$(R2_BUILD) -D eco=$(ECO_BUILD) \
		-D coded=$(CODED_BUILD) --early $(R2_BUILD)/layout/2_global.def --out $(BUILD)/signoff/ci-r2-early; }; \
	step function signoff run signoff/oahu_mlse.toml -j $(THREADS) -D build=$(BUILD) \
		--only lock,design,bench,coverage --out $(BUILD)/signoff/ci-function; \
	step flow $(MAKE) --no-print-directory ci-flow; \
	step equivalence equivalence; \
	step early early; \
	step eco-early eco_early; \
	step merge-check $(MAKE) --no-print-directory merge-check; \
	step le1m-function le1m_function; \
	step le1m-load-check $(MAKE) --no-print-directory le1m-load-check; \
	step le1m-early le1m_early; \
	step coded-function coded_function; \
	step coded-load-check $(MAKE) --no-print-directory coded-load-check; \
	step coded-early coded_early; \
	step r2-function r2_function; \
	step r2-slow-loop $(MAKE) --no-print-directory kit r2-bench r2-slow-loop-case R2_SLOW_LOOP_THREADS=$(THREADS); \
	step r2-flow r2_flow; \
	step r2-equivalence $(MAKE) --no-print-directory r2-rtl-equiv; \
	step r2-early r2_early; \
	step model python3 -m pytest -q model/test_model.py; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
