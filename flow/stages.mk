# FLOORPLAN TO GDS
# Each stage is one OpenROAD session, run from the project's root, that
# reads the previous stage's database and writes its own. A stage depends
# on a stamp of its inputs' content, which is rewritten only when that
# content changes, so a fresh checkout with older dates redoes nothing
# that a kept build/ already holds.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
STAGE_THREADS ?= 4

stage_env = LEVEL_DIR=build/$(1) \
	LEVEL_SETTINGS=flow/scripts/$(1)_settings.tcl \
	LEVEL_CLOSURE=flow/scripts/$(1)_closure.tcl \
	SDC_FILE=flow/constraints/$(1).sdc \
	RBU_SDC_MODE=flow \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	QT_QPA_PLATFORM=offscreen

# $(call stage,LEVEL,LOG,SCRIPT[,MORE_ENV])
stage = mkdir -p build/$(1)/logs build/$(1)/reports && \
	$(4) $(call stage_env,$(1)) openroad -no_init -no_splash -exit -threads $(STAGE_THREADS) \
	-log build/$(1)/logs/$(2).log $(3)

# $(call stamp,STAMP,INPUTS)
stamp = mkdir -p $(dir $(1)) && sha1sum $(2) > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: content-changed
content-changed:

PART_SCRIPTS = flow/scripts/rbu_part_settings.tcl flow/rbu_top/partition_interface.tcl flow/scripts/read_lef.tcl \
	flow/scripts/read_liberty.tcl
TOP_SCRIPTS = flow/scripts/rbu_top_settings.tcl flow/scripts/read_lef.tcl flow/scripts/read_liberty.tcl

# $(call stage_rule,LEVEL,TARGET,LOG,SCRIPT,INPUTS[,MORE_ENV])
define stage_rule
build/$(1)/stamps/$(3).sha: $(5) content-changed
	@$$(call stamp,$$@,$(5))

build/$(1)/$(2): build/$(1)/stamps/$(3).sha
	$$(call stage,$(1),$(3),$(4),$(6))
endef

.PHONY: floorplan-part place-part route-part final-part gds-part part-views \
	floorplan-top place-top route-top gds-top ci-flow partition-sources check-floorplan check-floorplan-bad

# PARTITION
floorplan-part: synth-part
	$(MAKE) --no-print-directory build/rbu_part/2_2_pdn.odb

place-part: synth-part
	$(MAKE) --no-print-directory build/rbu_part/3_place.odb

route-part: synth-part
	$(MAKE) --no-print-directory build/rbu_part/5_2_route.odb

final-part: synth-part
	$(MAKE) --no-print-directory build/rbu_part/6_final.odb

gds-part: synth-part
	$(MAKE) --no-print-directory build/rbu_part/6_final.gds

PART_SDC = flow/constraints/rbu_part.sdc
PART_STEPS = flow/scripts/place_procs.tcl flow/scripts/flow_checks.tcl $(PART_SDC) $(PART_SCRIPTS)
PART_CLOSURE = flow/scripts/rbu_part_closure.tcl

$(eval $(call stage_rule,rbu_part,2_1_floorplan.odb,2_1_floorplan,flow/rbu_part/floorplan.tcl,\
	build/rbu_part/1_synth.v flow/rbu_part/floorplan.tcl flow/rbu_part/pins.tcl flow/scripts/floorplan_procs.tcl $(PART_SCRIPTS)))
$(eval $(call stage_rule,rbu_part,2_2_pdn.odb,2_2_pdn,flow/rbu_part/pdn.tcl,\
	build/rbu_part/2_1_floorplan.odb flow/rbu_part/pdn.tcl flow/scripts/pdn_procs.tcl $(PART_SCRIPTS)))
$(eval $(call stage_rule,rbu_part,3_1_global_place.odb,3_1_global_place,flow/rbu_part/place.tcl,\
	build/rbu_part/2_2_pdn.odb flow/rbu_part/place.tcl flow/scripts/scan_swap.tcl \
	flow/scripts/scan_stitch.tcl $(PART_STEPS)))
$(eval $(call stage_rule,rbu_part,3_place.odb,3_2_resize,flow/rbu_part/resize.tcl,\
	build/rbu_part/3_1_global_place.odb flow/rbu_part/resize.tcl $(PART_STEPS)))
$(eval $(call stage_rule,rbu_part,4_1_tree.odb,4_1_tree,flow/rbu_part/cts.tcl,\
	build/rbu_part/3_place.odb flow/rbu_part/cts.tcl flow/scripts/cts_procs.tcl flow/scripts/scan_reorder.tcl \
	build/rbu_part/scan_chains.txt $(PART_STEPS) $(PART_CLOSURE)))
$(eval $(call stage_rule,rbu_part,4_cts.odb,4_cts,flow/rbu_part/cts_repair.tcl,\
	build/rbu_part/4_1_tree.odb flow/rbu_part/cts_repair.tcl flow/scripts/cts_procs.tcl $(PART_STEPS) $(PART_CLOSURE)))
$(eval $(call stage_rule,rbu_part,5_1_grt.odb,5_1_grt,flow/scripts/global_route.tcl,\
	build/rbu_part/4_cts.odb flow/scripts/global_route.tcl $(PART_STEPS) $(PART_CLOSURE)))
$(eval $(call stage_rule,rbu_part,5_2_route.odb,5_2_route,flow/scripts/detail_route.tcl,\
	build/rbu_part/5_1_grt.odb flow/scripts/detail_route.tcl $(PART_SCRIPTS) $(PART_CLOSURE)))
# The ECO on the detailed route repairs what extraction shows, with the
# cells that it leaves alone held in place and only the changed nets routed
# again; the final stage reads its database.
.PHONY: eco-part
eco-part:
	$(MAKE) --no-print-directory build/rbu_part/5_3_eco.odb

PART_ECO = flow/scripts/rbu_part_eco.tcl flow/scripts/eco_procs.tcl
$(eval $(call stage_rule,rbu_part,5_3_eco.odb,5_3_eco,flow/scripts/eco.tcl,\
	build/rbu_part/5_2_route.odb flow/scripts/eco.tcl $(PART_STEPS) $(PART_CLOSURE) $(PART_ECO)))
$(eval $(call stage_rule,rbu_part,5_4_eco.odb,5_4_eco,flow/scripts/eco.tcl,\
	build/rbu_part/5_3_eco.odb flow/scripts/eco.tcl $(PART_STEPS) $(PART_CLOSURE) $(PART_ECO),ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco))
$(eval $(call stage_rule,rbu_part,5_5_eco.odb,5_5_eco,flow/scripts/eco.tcl,\
	build/rbu_part/5_4_eco.odb flow/scripts/eco.tcl $(PART_STEPS) $(PART_CLOSURE) $(PART_ECO) flow/scripts/eco_procs.tcl,\
	ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco ECO_CLOCK_SINKS=1))
# A fourth round repairs hold on the third round's extraction, where the
# third round's new clock nets have their wires.
$(eval $(call stage_rule,rbu_part,5_6_eco.odb,5_6_eco,flow/scripts/eco.tcl,\
	build/rbu_part/5_5_eco.odb flow/scripts/eco.tcl $(PART_STEPS) $(PART_CLOSURE) $(PART_ECO),\
	ECO_INPUT=5_5_eco ECO_OUTPUT=5_6_eco))
$(eval $(call stage_rule,rbu_part,6_final.odb,6_final,flow/scripts/final.tcl,\
	build/rbu_part/5_6_eco.odb flow/scripts/final.tcl flow/scripts/cts_procs.tcl $(PART_STEPS) $(PART_CLOSURE) $(PART_ECO)))

# The GDS is streamed by the flow's KLayout step from the final DEF.
build/rbu_part/stamps/6_gds.sha: build/rbu_part/6_final.odb content-changed
	@$(call stamp,$@,build/rbu_part/6_final.def)

build/rbu_part/6_final.gds: build/rbu_part/stamps/6_gds.sha
	$(call orfs,rbu_part) do-gds

# The partition's abstract and its timing views, one corner a session
PART_VIEWS = build/rbu_part/rbu_part.lef build/rbu_part/rbu_part_slow.lib \
	build/rbu_part/rbu_part_typ.lib build/rbu_part/rbu_part_fast.lib
PART_VIEW_INPUTS = build/rbu_part/6_final.odb flow/scripts/part_views.tcl \
	flow/constraints/rbu_part_views.sdc $(PART_SDC)

part-views: synth-part
	$(MAKE) --no-print-directory $(PART_VIEWS)

build/rbu_part/stamps/views.sha: $(PART_VIEW_INPUTS) content-changed
	@$(call stamp,$@,$(PART_VIEW_INPUTS) build/rbu_part/6_final.spef)

build/rbu_part/rbu_part.lef build/rbu_part/rbu_part_slow.lib &: build/rbu_part/stamps/views.sha
	$(call stage,rbu_part,6_views_slow,flow/scripts/part_views.tcl,VIEW_CORNER=SS)

build/rbu_part/rbu_part_typ.lib: build/rbu_part/stamps/views.sha
	$(call stage,rbu_part,6_views_typ,flow/scripts/part_views.tcl,VIEW_CORNER=TT)

build/rbu_part/rbu_part_fast.lib: build/rbu_part/stamps/views.sha
	$(call stage,rbu_part,6_views_fast,flow/scripts/part_views.tcl,VIEW_CORNER=FF)

# The hand-off set of the partition for chip integration
.PHONY: handoff-part
handoff-part: gds-part part-views
	mkdir -p build/handoff/rbu_part
	cp build/rbu_part/rbu_part.lef build/rbu_part/rbu_part_slow.lib build/rbu_part/rbu_part_typ.lib \
	  build/rbu_part/rbu_part_fast.lib flow/constraints/rbu_part.sdc flow/constraints/rbu_part_views.sdc \
	  build/handoff/rbu_part/
	cp build/rbu_part/6_final.gds build/handoff/rbu_part/rbu_part.gds
	cp build/rbu_part/6_final.v build/handoff/rbu_part/rbu_part.v
	cp build/rbu_part/6_final.spef build/handoff/rbu_part/rbu_part.spef
	$(call stage,rbu_part,6_pin_order,flow/scripts/pin_order.tcl,PIN_ORDER_FILE=build/handoff/rbu_part/pin_order.txt)

# TOP
TOP_SDC = flow/constraints/rbu_top.sdc
TOP_STEPS = flow/scripts/place_procs.tcl flow/scripts/flow_checks.tcl $(TOP_SDC) $(TOP_SCRIPTS)
TOP_CLOSURE = flow/scripts/rbu_top_closure.tcl

floorplan-top: synth-top part-views
	$(MAKE) --no-print-directory build/rbu_top/2_2_pdn.odb

place-top: synth-top part-views
	$(MAKE) --no-print-directory build/rbu_top/3_place.odb

route-top: synth-top part-views
	$(MAKE) --no-print-directory build/rbu_top/5_2_route.odb

gds-top: synth-top part-views gds-part
	$(MAKE) --no-print-directory build/rbu_top/6_final.gds

$(eval $(call stage_rule,rbu_top,2_1_floorplan.odb,2_1_floorplan,flow/rbu_top/floorplan.tcl,\
	build/rbu_top/1_synth.v $(PART_VIEWS) flow/rbu_top/floorplan.tcl flow/scripts/floorplan_procs.tcl \
	$(TOP_SCRIPTS)))
$(eval $(call stage_rule,rbu_top,2_2_pdn.odb,2_2_pdn,flow/rbu_top/pdn.tcl,\
	build/rbu_top/2_1_floorplan.odb flow/rbu_top/pdn.tcl flow/scripts/pdn_procs.tcl flow/scripts/top_pdn_procs.tcl \
	$(TOP_SCRIPTS)))
$(eval $(call stage_rule,rbu_top,3_1_global_place.odb,3_1_global_place,flow/rbu_top/place.tcl,\
	build/rbu_top/2_2_pdn.odb flow/rbu_top/place.tcl flow/scripts/top_place_procs.tcl flow/scripts/scan_swap.tcl \
	flow/scripts/scan_stitch.tcl $(TOP_STEPS)))
$(eval $(call stage_rule,rbu_top,3_place.odb,3_2_resize,flow/rbu_top/resize.tcl,\
	build/rbu_top/3_1_global_place.odb flow/rbu_top/resize.tcl $(TOP_STEPS) $(TOP_CLOSURE)))
$(eval $(call stage_rule,rbu_top,4_cts.odb,4_cts,flow/rbu_top/cts.tcl,\
	build/rbu_top/3_place.odb build/rbu_part/reports/6_final_clock.rpt flow/rbu_top/cts.tcl \
	flow/scripts/cts_procs.tcl flow/scripts/top_clock_procs.tcl $(TOP_STEPS) $(TOP_CLOSURE)))
$(eval $(call stage_rule,rbu_top,5_1_grt.odb,5_1_grt,flow/rbu_top/global_route.tcl,\
	build/rbu_top/4_cts.odb flow/rbu_top/global_route.tcl $(TOP_STEPS) $(TOP_CLOSURE)))
$(eval $(call stage_rule,rbu_top,5_2_route.odb,5_2_route,flow/scripts/detail_route.tcl,\
	build/rbu_top/5_1_grt.odb flow/scripts/detail_route.tcl $(TOP_SCRIPTS) $(TOP_CLOSURE)))
# The top's round routes every net globally again after its edits. On a
# fresh detailed route the incremental global route stopped at the first
# query after the surplus hold buffers were taken out (GRT-0703, run 22),
# as it had on an earlier round's database (run 21).
$(eval $(call stage_rule,rbu_top,5_3_eco.odb,5_3_eco,flow/scripts/eco.tcl,\
	build/rbu_top/5_2_route.odb flow/scripts/eco.tcl $(TOP_STEPS) $(TOP_CLOSURE) flow/scripts/rbu_top_eco.tcl \
	flow/scripts/eco_procs.tcl,ECO_FULL_ROUTE=1))
# A second round on the first's extraction takes out the hold buffers that
# it shows to be surplus on setup paths, moves the edge reset synchronizers
# where placement left them away from their edges, and strengthens the clock
# leaves that the first round's reroute left slow (run 23, on run 22's
# first round).
$(eval $(call stage_rule,rbu_top,5_4_eco.odb,5_4_eco,flow/scripts/eco.tcl,\
	build/rbu_top/5_3_eco.odb flow/scripts/eco.tcl $(TOP_STEPS) $(TOP_CLOSURE) flow/scripts/rbu_top_eco.tcl \
	flow/scripts/eco_procs.tcl flow/scripts/bus_guides.tcl scripts/merge_guides.py scripts/bus_route_share.py,\
	ECO_FULL_ROUTE=1 ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco))
# A third round on the second's extraction repairs what the second's full
# route moved, and gives the nets that it leaves unchanged the second
# round's guides (scripts/reuse_guides.py), so that their wires stay close
# to those that its repair read (run 26, on run 25's second round).
$(eval $(call stage_rule,rbu_top,5_5_eco.odb,5_5_eco,flow/scripts/eco.tcl,\
	build/rbu_top/5_4_eco.odb flow/scripts/eco.tcl $(TOP_STEPS) $(TOP_CLOSURE) flow/scripts/rbu_top_eco.tcl \
	flow/scripts/eco_procs.tcl flow/scripts/bus_guides.tcl scripts/merge_guides.py scripts/bus_route_share.py \
	scripts/reuse_guides.py,ECO_FULL_ROUTE=1 ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco))
# A fourth round on the third's extraction keeps the wires of every net
# that it leaves unchanged and routes only the others again
# (ECO_KEEP_WIRES=1), so that its repair reads the wires that the final
# database keeps.
$(eval $(call stage_rule,rbu_top,5_6_eco.odb,5_6_eco,flow/scripts/eco.tcl,\
	build/rbu_top/5_5_eco.odb flow/scripts/eco.tcl $(TOP_STEPS) $(TOP_CLOSURE) flow/scripts/rbu_top_eco.tcl \
	flow/scripts/eco_procs.tcl,ECO_KEEP_WIRES=1 ECO_INPUT=5_5_eco ECO_OUTPUT=5_6_eco))
# The last round's detailed route ends at its 35th iteration; the nets
# named in the markers that it leaves are routed again with every other wire
# kept (runs 23 and 24 kept six markers at the west edge column from the
# 30th iteration on). With no marker the stage passes the round through.
$(eval $(call stage_rule,rbu_top,5_7_clean.odb,5_7_clean,flow/scripts/route_cleanup.tcl,\
	build/rbu_top/5_6_eco.odb flow/scripts/route_cleanup.tcl $(TOP_SCRIPTS) $(TOP_CLOSURE) flow/scripts/rbu_top_eco.tcl \
	flow/scripts/eco_procs.tcl flow/scripts/bus_guides.tcl scripts/merge_guides.py scripts/bus_route_share.py,\
	CLEANUP_INPUT=5_6_eco CLEANUP_OUTPUT=5_7_clean))
# Trial stage, outside the chain to GDS: the node-fetch bus hops routed
# again on the 3D router's guides, in the band over the north row, with
# every other wire kept (run 24).
$(eval $(call stage_rule,rbu_top,5_5_bus.odb,5_5_bus,flow/scripts/bus_reroute.tcl,\
	build/rbu_top/5_4_eco.odb flow/scripts/bus_reroute.tcl $(TOP_SCRIPTS) $(TOP_CLOSURE),\
	BUS_INPUT=5_4_eco BUS_OUTPUT=5_5_bus))
# A fifth round of the same kind on the cleanup stage's output repairs hold
# at the partition outputs with the partitions' early delays derated to what
# flat timing reads, with the clock kept as it is, and its cleanup follows
# (runs 28 and 29).
$(eval $(call stage_rule,rbu_top,5_8_eco.odb,5_8_eco,flow/scripts/eco.tcl,\
	build/rbu_top/5_7_clean.odb flow/scripts/eco.tcl $(TOP_STEPS) $(TOP_CLOSURE) flow/scripts/rbu_top_eco.tcl \
	flow/scripts/eco_procs.tcl,ECO_KEEP_WIRES=1 ECO_INPUT=5_7_clean ECO_OUTPUT=5_8_eco))
$(eval $(call stage_rule,rbu_top,5_9_clean.odb,5_9_clean,flow/scripts/route_cleanup.tcl,\
	build/rbu_top/5_8_eco.odb flow/scripts/route_cleanup.tcl $(TOP_SCRIPTS) $(TOP_CLOSURE) flow/scripts/rbu_top_eco.tcl \
	flow/scripts/eco_procs.tcl flow/scripts/bus_guides.tcl scripts/merge_guides.py scripts/bus_route_share.py,\
	CLEANUP_INPUT=5_8_eco CLEANUP_OUTPUT=5_9_clean))
# Trial stage, outside the chain to GDS: the hop nets over the slew limit
# routed again on direct guides, with every other wire kept (run 27).
$(eval $(call stage_rule,rbu_top,5_8_bus.odb,5_8_bus,flow/scripts/bus_corridor.tcl,\
	build/rbu_top/5_7_clean.odb flow/scripts/bus_corridor.tcl $(TOP_SCRIPTS) $(TOP_CLOSURE) flow/scripts/rbu_top_eco.tcl \
	flow/scripts/eco_procs.tcl scripts/corridor_guides.py scripts/merge_guides.py,\
	BUS_INPUT=5_7_clean BUS_OUTPUT=5_8_bus))
# The node-fetch bus hops are routed again together, each on its own row of
# the M6 band over the north row, with every other wire kept
# (flow/scripts/bus_band.tcl, scripts/band_guides.py), and the cleanup
# follows (run 30).
$(eval $(call stage_rule,rbu_top,5_10_bus.odb,5_10_bus,flow/scripts/bus_band.tcl,\
	build/rbu_top/5_9_clean.odb flow/scripts/bus_band.tcl $(TOP_SCRIPTS) $(TOP_CLOSURE) flow/scripts/rbu_top_eco.tcl \
	flow/scripts/eco_procs.tcl scripts/band_guides.py scripts/merge_guides.py,\
	BUS_INPUT=5_9_clean BUS_OUTPUT=5_10_bus))
$(eval $(call stage_rule,rbu_top,5_11_clean.odb,5_11_clean,flow/scripts/route_cleanup.tcl,\
	build/rbu_top/5_10_bus.odb flow/scripts/route_cleanup.tcl $(TOP_SCRIPTS) $(TOP_CLOSURE) flow/scripts/rbu_top_eco.tcl \
	flow/scripts/eco_procs.tcl flow/scripts/bus_guides.tcl scripts/merge_guides.py scripts/bus_route_share.py,\
	CLEANUP_INPUT=5_10_bus CLEANUP_OUTPUT=5_11_clean))
# The hops' drivers take a faster flavor of the same cells, every bit alike,
# with the wires as they are (run 30).
$(eval $(call stage_rule,rbu_top,5_12_drive.odb,5_12_drive,flow/scripts/bus_drivers.tcl,\
	build/rbu_top/5_11_clean.odb flow/scripts/bus_drivers.tcl $(TOP_SCRIPTS) $(TOP_CLOSURE) flow/scripts/rbu_top_eco.tcl,\
	DRIVERS_INPUT=5_11_clean DRIVERS_OUTPUT=5_12_drive))
# The hold buffers of register inputs short of setup at SS take a faster
# flavor, while hold at FF keeps its floor (run 30).
$(eval $(call stage_rule,rbu_top,5_13_vt.odb,5_13_vt,flow/scripts/setup_vt.tcl,\
	build/rbu_top/5_12_drive.odb flow/scripts/setup_vt.tcl $(TOP_STEPS) $(TOP_CLOSURE) flow/scripts/rbu_top_eco.tcl,\
	VT_INPUT=5_12_drive VT_OUTPUT=5_13_vt))
# Two top scan inputs into the partitions take a buffer ahead of the
# partition pin, for the hold that flat timing reads at FF (run 31).
$(eval $(call stage_rule,rbu_top,5_14_hold.odb,5_14_hold,flow/scripts/scan_hold.tcl,\
	build/rbu_top/5_13_vt.odb flow/scripts/scan_hold.tcl $(TOP_SCRIPTS) $(TOP_CLOSURE) flow/scripts/rbu_top_eco.tcl \
	flow/scripts/eco_procs.tcl,HOLD_INPUT=5_13_vt HOLD_OUTPUT=5_14_hold))
$(eval $(call stage_rule,rbu_top,6_final.odb,6_final,flow/scripts/final.tcl,\
	build/rbu_top/5_14_hold.odb flow/scripts/final.tcl flow/scripts/cts_procs.tcl $(TOP_STEPS) $(TOP_CLOSURE) \
	flow/scripts/rbu_top_eco.tcl))

# The top's GDS takes the partition's in place of its abstract.
build/rbu_top/stamps/6_gds.sha: build/rbu_top/6_final.odb build/rbu_part/6_final.gds content-changed
	@$(call stamp,$@,build/rbu_top/6_final.def build/rbu_part/6_final.gds)

build/rbu_top/6_final.gds: build/rbu_top/stamps/6_gds.sha
	$(call orfs,rbu_top) do-gds

# The partition's drop analysis is fed at the via stack sites of the top's grid, and the top's at its bumps.
.PHONY: partition-sources
partition-sources: build/rbu_top/2_2_pdn.odb
	$(call stage,rbu_top,2_3_partition_sources,flow/scripts/partition_sources.tcl,\
	SOURCES_FILE=signoff/rbu_part_sources.toml TOP_SOURCES_FILE=signoff/rbu_top_sources.toml)

# The top writes the partition's pin placement and the budget lines of its SDC. The check writes
# them afresh into the build folder and fails if the committed files differ.
.PHONY: partition-interface partition-interface-check
partition-interface: synth-part
	$(call stage,rbu_part,0_partition_interface,flow/scripts/partition_interface.tcl)

partition-interface-check: synth-part
	mkdir -p build/interface_check/flow/rbu_part build/interface_check/flow/constraints
	$(call stage,rbu_part,0_partition_interface_check,flow/scripts/partition_interface.tcl,INTERFACE_ROOT=build/interface_check)
	diff -u flow/rbu_part/pins.tcl build/interface_check/flow/rbu_part/pins.tcl
	diff -u flow/constraints/rbu_part.sdc build/interface_check/flow/constraints/rbu_part.sdc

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
