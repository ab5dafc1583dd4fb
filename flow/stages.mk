# FLOORPLAN, POWER GRID AND PLACEMENT
# Each stage is one OpenROAD session on four threads, run from the project's
# root, that reads the previous stage's database and writes its own.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
STAGE_THREADS = 4

stage_env = LEVEL_DIR=build/$(1) \
	SDC_FILE=flow/constraints/$(1).sdc \
	RBU_SDC_MODE=flow \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	QT_QPA_PLATFORM=offscreen

# $(call stage,LEVEL,LOG,SCRIPT[,MORE_ENV])
stage = mkdir -p build/$(1)/logs build/$(1)/reports && \
	$(4) $(call stage_env,$(1)) openroad -no_init -no_splash -exit -threads $(STAGE_THREADS) \
	-log build/$(1)/logs/$(2).log $(3)

PART_SCRIPTS = flow/scripts/rbu_part_settings.tcl flow/scripts/read_lef.tcl flow/scripts/read_liberty.tcl
TOP_SCRIPTS = flow/scripts/rbu_top_settings.tcl flow/scripts/read_lef.tcl flow/scripts/read_liberty.tcl

.PHONY: floorplan-part place-part part-views floorplan-top place-top ci-flow \
	check-floorplan check-floorplan-bad

# PARTITION
floorplan-part: synth-part
	$(MAKE) --no-print-directory build/rbu_part/2_2_pdn.odb

place-part: synth-part
	$(MAKE) --no-print-directory build/rbu_part/3_place.odb

build/rbu_part/2_1_floorplan.odb: build/rbu_part/1_synth.v flow/rbu_part/floorplan.tcl \
		flow/scripts/floorplan_procs.tcl $(PART_SCRIPTS)
	$(call stage,rbu_part,2_1_floorplan,flow/rbu_part/floorplan.tcl)

build/rbu_part/2_2_pdn.odb: build/rbu_part/2_1_floorplan.odb flow/rbu_part/pdn.tcl \
		flow/scripts/pdn_procs.tcl $(PART_SCRIPTS)
	$(call stage,rbu_part,2_2_pdn,flow/rbu_part/pdn.tcl)

build/rbu_part/3_1_global_place.odb: build/rbu_part/2_2_pdn.odb flow/rbu_part/place.tcl \
		flow/scripts/place_procs.tcl flow/scripts/flow_checks.tcl \
		flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl \
		flow/constraints/rbu_part.sdc $(PART_SCRIPTS)
	$(call stage,rbu_part,3_1_global_place,flow/rbu_part/place.tcl)

build/rbu_part/3_place.odb: build/rbu_part/3_1_global_place.odb flow/rbu_part/resize.tcl \
		flow/scripts/place_procs.tcl flow/scripts/flow_checks.tcl \
		flow/constraints/rbu_part.sdc $(PART_SCRIPTS)
	$(call stage,rbu_part,3_2_resize,flow/rbu_part/resize.tcl)

# The partition's abstract and its timing views, one corner a session
PART_VIEWS = build/rbu_part/rbu_part.lef build/rbu_part/rbu_part_slow.lib \
	build/rbu_part/rbu_part_typ.lib build/rbu_part/rbu_part_fast.lib
PART_VIEW_INPUTS = build/rbu_part/3_place.odb flow/scripts/part_views.tcl \
	flow/constraints/rbu_part_views.sdc flow/constraints/rbu_part.sdc

part-views: place-part
	$(MAKE) --no-print-directory $(PART_VIEWS)

build/rbu_part/rbu_part.lef build/rbu_part/rbu_part_slow.lib &: $(PART_VIEW_INPUTS)
	$(call stage,rbu_part,3_views_slow,flow/scripts/part_views.tcl,VIEW_CORNER=SS)

build/rbu_part/rbu_part_typ.lib: $(PART_VIEW_INPUTS)
	$(call stage,rbu_part,3_views_typ,flow/scripts/part_views.tcl,VIEW_CORNER=TT)

build/rbu_part/rbu_part_fast.lib: $(PART_VIEW_INPUTS)
	$(call stage,rbu_part,3_views_fast,flow/scripts/part_views.tcl,VIEW_CORNER=FF)

# TOP
floorplan-top: synth-top part-views
	$(MAKE) --no-print-directory build/rbu_top/2_2_pdn.odb

place-top: synth-top part-views
	$(MAKE) --no-print-directory build/rbu_top/3_place.odb

build/rbu_top/2_1_floorplan.odb: build/rbu_top/1_synth.v $(PART_VIEWS) \
		flow/rbu_top/floorplan.tcl flow/scripts/floorplan_procs.tcl $(TOP_SCRIPTS)
	$(call stage,rbu_top,2_1_floorplan,flow/rbu_top/floorplan.tcl)

build/rbu_top/2_2_pdn.odb: build/rbu_top/2_1_floorplan.odb flow/rbu_top/pdn.tcl \
		flow/scripts/pdn_procs.tcl $(TOP_SCRIPTS)
	$(call stage,rbu_top,2_2_pdn,flow/rbu_top/pdn.tcl)

build/rbu_top/3_1_global_place.odb: build/rbu_top/2_2_pdn.odb flow/rbu_top/place.tcl \
		flow/scripts/place_procs.tcl flow/scripts/flow_checks.tcl \
		flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl \
		flow/constraints/rbu_top.sdc $(TOP_SCRIPTS)
	$(call stage,rbu_top,3_1_global_place,flow/rbu_top/place.tcl)

build/rbu_top/3_place.odb: build/rbu_top/3_1_global_place.odb flow/rbu_top/resize.tcl \
		flow/scripts/place_procs.tcl flow/scripts/flow_checks.tcl \
		flow/constraints/rbu_top.sdc $(TOP_SCRIPTS)
	$(call stage,rbu_top,3_2_resize,flow/rbu_top/resize.tcl)

# CI
ci-flow: place-part

CHECK_FLOORPLAN = openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan:
	CHECK_LEVEL_DIR=build/rbu_part \
	CHECK_SETTINGS=flow/scripts/rbu_part_settings.tcl \
	CHECK_TOP_SETTINGS=flow/scripts/rbu_top_settings.tcl \
	CHECK_CHAINS=build/rbu_part/scan_chains.txt \
	PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_FLOORPLAN)

# Each bad case must fail with its own message
check-floorplan-bad:
	mkdir -p build/rbu_part/reports
	! CHECK_LEVEL_DIR=build/rbu_part \
	CHECK_SETTINGS=tests/cases/floorplan_bad_layer.tcl \
	CHECK_TOP_SETTINGS=flow/scripts/rbu_top_settings.tcl \
	CHECK_CHAINS=build/rbu_part/scan_chains.txt \
	PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_FLOORPLAN) > build/rbu_part/reports/check_bad_layer.log 2>&1
	grep 'FAIL routing: max_routing_layer is M6' build/rbu_part/reports/check_bad_layer.log
	! CHECK_LEVEL_DIR=build/rbu_part \
	CHECK_SETTINGS=flow/scripts/rbu_part_settings.tcl \
	CHECK_TOP_SETTINGS=flow/scripts/rbu_top_settings.tcl \
	CHECK_CHAINS=tests/cases/scan_chains_long.txt \
	PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_FLOORPLAN) > build/rbu_part/reports/check_long_chain.log 2>&1
	grep 'FAIL scan: chain 3 has 251 flops' build/rbu_part/reports/check_long_chain.log
