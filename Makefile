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

.PHONY: all synth floorplan global place ci-flow check-place early picture banned clean-layout FORCE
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

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
global: $(LAYOUT_DIR)/2_global.odb
place: $(LAYOUT_DIR)/3_place.odb

# Continuous integration: through global placement, then the checks
MODES := func shift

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
	signoff run signoff/oahu_mlse.toml --early $(LAYOUT_DIR)/3_place.def

# Layout picture
picture: $(LAYOUT_DIR)/layout.png

$(LAYOUT_DIR)/layout.png: $(LAYOUT_DIR)/3_place.odb flow/picture.tcl
	FLOW_DEF=$(LAYOUT_DIR)/3_place.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	convert $@ -resize 900x -colors 32 $@

# Cells that the kit update bans
banned: $(LAYOUT_DIR)/3_place.odb
	python3 scripts/count_banned.py $(LAYOUT_DIR)/3_place.def

clean-layout:
	rm -rf $(LAYOUT_DIR)

FORCE:
