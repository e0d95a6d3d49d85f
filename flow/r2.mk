# Power re-spin (release 2.0): synthesis and layout, included by the Makefile
# The level is built from its own RTL under the updated kit, with the
# outline, pins and pin order of release 1.2. Its stages write only into
# build/r2, and the files of earlier levels are only read and hashed.

include tools/r2.mk

.PHONY: r2-synth r2-floorplan r2-global r2-place r2-cts r2-grt r2-route r2-final r2-gds r2-picture r2-early

R2_SYNTH := $(R2_BUILD)/synth
R2_LAYOUT := $(R2_BUILD)/layout
# Release 1.2's die area and pins, written from its final DEF by
# scripts/r2_pin_file.py, so that the level builds without the 1.2 database
R2_OUTLINE := r2/pins.def
R2_COMMON := flow/config.tcl flow/r2/config.tcl flow/r2/setup.tcl flow/constraints/func.sdc \
	flow/constraints/shift.sdc $(KIT_FILES) $(KIT_DIR)/kit.txt
r2_env = FLOW_OUT=$(R2_LAYOUT) FLOW_THREADS=$(THREADS) FLOW_KIT=$(KIT_DIR) FLOW_OUTLINE=$(R2_OUTLINE)

# Synthesis
$(R2_SYNTH)/oahu_mlse.sha: $(KIT_DIR)/banned.txt FORCE
	$(call hash_inputs,$(R2_RTL) tools/r2_synth.tcl $(SDC) $(KIT_DIR)/banned.txt $(KIT_DIR)/kit.txt,$(SYNTHESIS_VERSION))

$(R2_SYNTH)/oahu_mlse.v: $(R2_SYNTH)/oahu_mlse.sha
	@test -n "$(R2_RTL)" || { echo "no RTL in r2/rtl/"; exit 1; }
	rm -rf $(R2_SYNTH)/stages
	$(call r2_synthesize,$(R2_SYNTH),$(R2_RTL)) || { tail $(R2_SYNTH)/synth.log; exit 1; }
	$(call r2_reference,$(R2_SYNTH),$(R2_RTL)) || { tail $(R2_SYNTH)/reference.log; exit 1; }
	@grep -E '^(kept|cells|registers|area|worst slack)' $(R2_SYNTH)/synth.log

r2-synth: $(R2_SYNTH)/oahu_mlse.v

# Layout stages
$(R2_LAYOUT)/1_floorplan.sha: $(R2_SYNTH)/oahu_mlse.v FORCE
	$(call hash_inputs,$(R2_SYNTH)/oahu_mlse.v $(R2_OUTLINE) $(R2_COMMON) flow/r2/floorplan.tcl flow/r2/scan.tcl \
		flow/scan.tcl flow/grid.tcl,$(LAYOUT_VERSION))

$(R2_LAYOUT)/1_floorplan.odb: $(R2_LAYOUT)/1_floorplan.sha
	$(r2_env) FLOW_NETLIST=$(R2_SYNTH)/oahu_mlse.v \
		$(call layout,flow/r2/floorplan.tcl,$(R2_LAYOUT)/1_floorplan.log)

$(R2_LAYOUT)/2_global.sha: $(R2_LAYOUT)/1_floorplan.odb FORCE
	$(call hash_inputs,$(R2_LAYOUT)/1_floorplan.def $(R2_COMMON) flow/r2/global_place.tcl flow/r2/scan.tcl \
		flow/scan.tcl,$(LAYOUT_VERSION))

$(R2_LAYOUT)/2_global.odb: $(R2_LAYOUT)/2_global.sha
	$(r2_env) FLOW_DB=$(R2_LAYOUT)/1_floorplan.odb \
		$(call layout,flow/r2/global_place.tcl,$(R2_LAYOUT)/2_global.log)
	@cat $(R2_LAYOUT)/2_global_placement.txt

$(R2_LAYOUT)/3_place.sha: $(R2_LAYOUT)/2_global.odb FORCE
	$(call hash_inputs,$(R2_LAYOUT)/2_global.def $(R2_COMMON) flow/r2/detail_place.tcl flow/r2/repair.tcl,$(LAYOUT_VERSION))

$(R2_LAYOUT)/3_place.odb: $(R2_LAYOUT)/3_place.sha
	$(r2_env) FLOW_DB=$(R2_LAYOUT)/2_global.odb \
		$(call layout,flow/r2/detail_place.tcl,$(R2_LAYOUT)/3_place.log)
	@cat $(R2_LAYOUT)/3_place_summary.txt

$(R2_LAYOUT)/4_cts.sha: $(R2_LAYOUT)/3_place.odb FORCE
	$(call hash_inputs,$(R2_LAYOUT)/3_place.def $(R2_COMMON) flow/r2/clock_tree.tcl flow/r2/repair.tcl \
		flow/r2/clock_report.tcl,$(LAYOUT_VERSION) $(TREE_OPTIONS))

$(R2_LAYOUT)/4_cts.odb: $(R2_LAYOUT)/4_cts.sha
	$(r2_env) FLOW_DB=$(R2_LAYOUT)/3_place.odb FLOW_TREE_OPTIONS="$(TREE_OPTIONS)" \
		$(call layout,flow/r2/clock_tree.tcl,$(R2_LAYOUT)/4_cts.log)
	@cat $(R2_LAYOUT)/4_cts_summary.txt $(R2_LAYOUT)/4_cts_clock.txt

$(R2_LAYOUT)/5_1_grt.sha: $(R2_LAYOUT)/4_cts.odb FORCE
	$(call hash_inputs,$(R2_LAYOUT)/4_cts.def $(R2_COMMON) flow/r2/global_route.tcl flow/r2/repair.tcl,$(LAYOUT_VERSION))

$(R2_LAYOUT)/5_1_grt.odb: $(R2_LAYOUT)/5_1_grt.sha
	$(r2_env) FLOW_DB=$(R2_LAYOUT)/4_cts.odb \
		$(call layout,flow/r2/global_route.tcl,$(R2_LAYOUT)/5_1_grt.log)
	@cat $(R2_LAYOUT)/5_1_grt_summary.txt
	@grep -E '^Total ' $(R2_LAYOUT)/5_1_grt.log | tail -1 | awk '{print "overflow, gcell edges:", $$NF}'

# Detailed routing starts only from a global route with no overflow that
# keeps at least R2_ROUTE_GATE ps of setup at SS.
R2_ROUTE_GATE ?= 20

$(R2_LAYOUT)/5_2_route.sha: $(R2_LAYOUT)/5_1_grt.odb FORCE
	$(call hash_inputs,$(R2_LAYOUT)/5_1_grt.def $(R2_COMMON) flow/r2/detail_route.tcl,$(LAYOUT_VERSION))

$(R2_LAYOUT)/5_2_route.odb: $(R2_LAYOUT)/5_2_route.sha
	$(r2_env) FLOW_DB=$(R2_LAYOUT)/5_1_grt.odb FLOW_ROUTE_GATE=$(R2_ROUTE_GATE) \
		$(call layout,flow/r2/detail_route.tcl,$(R2_LAYOUT)/5_2_route.log)

$(R2_LAYOUT)/6_final.sha: $(R2_LAYOUT)/5_2_route.odb FORCE
	$(call hash_inputs,$(R2_LAYOUT)/5_2_route.def $(R2_COMMON) flow/r2/final.tcl flow/r2/clock_report.tcl,$(LAYOUT_VERSION))

$(R2_LAYOUT)/6_final.odb: $(R2_LAYOUT)/6_final.sha
	$(r2_env) FLOW_DB=$(R2_LAYOUT)/5_2_route.odb \
		$(call layout,flow/r2/final.tcl,$(R2_LAYOUT)/6_final.log)
	@cat $(R2_LAYOUT)/6_final_summary.txt $(R2_LAYOUT)/6_final_clock.txt

$(R2_LAYOUT)/6_final.gds: $(R2_LAYOUT)/6_final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(CELL_LEF)" \
		-rd cells="$(CELL_GDS)" -rd design=$(R2_LAYOUT)/6_final.def -rd top=oahu_mlse \
		-rd out=$@ > $(R2_LAYOUT)/6_final_gds.log 2>&1 || { tail $(R2_LAYOUT)/6_final_gds.log; exit 1; }

r2-floorplan: $(R2_LAYOUT)/1_floorplan.odb
r2-global: $(R2_LAYOUT)/2_global.odb
r2-place: $(R2_LAYOUT)/3_place.odb
r2-cts: $(R2_LAYOUT)/4_cts.odb
r2-grt: $(R2_LAYOUT)/5_1_grt.odb
r2-route: $(R2_LAYOUT)/5_2_route.odb
r2-final: $(R2_LAYOUT)/6_final.odb
r2-gds: $(R2_LAYOUT)/6_final.gds

# Picture of the latest layout: the routed one before fill once it stands,
# else the placed one
R2_PICTURE_FROM ?= $(if $(wildcard $(R2_LAYOUT)/5_2_route.def),5_2_route,3_place)

r2-picture: $(R2_LAYOUT)/$(R2_PICTURE_FROM).odb flow/picture.tcl
	FLOW_DEF=$(R2_LAYOUT)/$(R2_PICTURE_FROM).def FLOW_IMAGE=$(R2_LAYOUT)/layout_$(R2_PICTURE_FROM).png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture.tcl \
		> $(R2_LAYOUT)/picture.log 2>&1 || { tail $(R2_LAYOUT)/picture.log; exit 1; }
	convert $(R2_LAYOUT)/layout_$(R2_PICTURE_FROM).png -resize 900x -colors 32 $(R2_LAYOUT)/layout_$(R2_PICTURE_FROM).png
	@echo "picture: $(R2_LAYOUT)/layout_$(R2_PICTURE_FROM).png"

# Sign-off constraints and taps on the placed layout
r2-early: $(R2_LAYOUT)/3_place.odb
	signoff run signoff/oahu_mlse_r2.toml -D build=$(R2_BUILD) --early $(R2_LAYOUT)/3_place.def --out $(R2_BUILD)/so/early
