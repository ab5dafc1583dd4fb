# HAND-OFF TO CHIP INTEGRATION
# handoff-part writes the partition's views into build/handoff/rbu_part itself, so the folder is
# fixed. Every input is a variable, so that a trial can read other builds.
HANDOFF_DIR = build/handoff
HANDOFF_PART_DIR ?= build/rbu_part
HANDOFF_TOP_DIR ?= build/rbu_top
HANDOFF_SIGNOFF_DIR ?= build/signoff
HANDOFF_FLAT_DIR ?= build/flat
HANDOFF_BAD_DIR ?= build/handoff_bad

# With HANDOFF_MIXED=1 a trial may hand off views of different runs. Each view that differs from what
# the sign-off runs and the flat sessions read is then listed in sources.txt instead of stopping.
HANDOFF_MIXED ?= 0

HANDOFF = python3 scripts/handoff_manifest.py
HANDOFF_LEVELS = rbu_part rbu_top
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_PART_COUNT = 8

# TOP VIEWS
# The flow's GDS step streams the top with the partition's GDS merged in (6_1_merged.gds) and copies
# that to 6_final.gds.
HANDOFF_TOP_COPIES = $(HANDOFF_TOP_DIR)/6_final.gds=rbu_top/rbu_top.gds \
	$(HANDOFF_TOP_DIR)/6_final.v=rbu_top/rbu_top.v \
	$(HANDOFF_TOP_DIR)/6_final.spef=rbu_top/rbu_top.spef \
	flow/constraints/rbu_top.sdc=rbu_top/rbu_top.sdc \
	$(HANDOFF_PART_DIR)/reports/6_final_clock.rpt=rbu_part/rbu_part_clock.rpt

# MODE CONSTRAINTS
# Both SDCs take their mode from SIGNOFF_MODE and place the port budgets at a register near the mean
# clock arrival, which differs by corner. The hand-off carries the constraints as sign-off read them.
HANDOFF_SDC_COPIES = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_SIGNOFF_DIR)/$(level)/timing/$(mode)/$(corner)/effective.sdc=$(level)/$(level)_$(mode)_$(corner).sdc)))

# FLAT TIMING REPORTS
# $(call handoff_flat_copies,FOLDER)
handoff_flat_copies = $(foreach name,inputs.txt timing_summary.txt bus_summary.txt skew_summary.txt,$(1)/$(name)=flat/$(name)) \
	$(foreach session,$(FLAT_SESSIONS),$(foreach name,summary.txt results.tsv setup.rpt hold.rpt annotation.rpt,\
	$(1)/$(session)/$(name)=flat/$(session)/$(name))) \
	$(foreach session,$(FUNC_SESSIONS),$(foreach name,bus_setup.rpt bus_hold.rpt,$(1)/$(session)/$(name)=flat/$(session)/$(name)))

HANDOFF_COPIES = $(HANDOFF_TOP_COPIES) $(HANDOFF_SDC_COPIES) $(call handoff_flat_copies,$(HANDOFF_FLAT_DIR))

# SOURCES
# Inputs of each level's sign-off run, as signoff/*.toml names them, that a view must equal
HANDOFF_JUDGED = rbu_part/rbu_part.gds=rbu_part:build/rbu_part/6_final.gds \
	rbu_part/rbu_part.sdc=rbu_part:flow/constraints/rbu_part.sdc \
	rbu_part/rbu_part.gds=rbu_top:build/rbu_part/6_final.gds \
	rbu_part/rbu_part.lef=rbu_top:build/rbu_part/rbu_part.lef \
	$(foreach corner,slow typ fast,rbu_part/rbu_part_$(corner).lib=rbu_top:build/rbu_part/rbu_part_$(corner).lib) \
	rbu_top/rbu_top.gds=rbu_top:build/rbu_top/6_final.gds \
	rbu_top/rbu_top.sdc=rbu_top:flow/constraints/rbu_top.sdc
HANDOFF_REPORTS = $(foreach level,$(HANDOFF_LEVELS),--report $(level)=$(HANDOFF_SIGNOFF_DIR)/$(level)/report.json)

.PHONY: handoff handoff-verify handoff-verify-bad handoff-bad

# The top is not rebuilt here. Its views are taken as the last top run left them, and sources.txt
# shows whether the sign-off runs and flat sessions read the same ones.
handoff: handoff-part
	rm -rf $(addprefix $(HANDOFF_DIR)/,rbu_top flat power port_budgets.txt sources.txt MANIFEST.sha256) \
	  $(foreach pair,$(HANDOFF_COPIES),$(HANDOFF_DIR)/$(word 2,$(subst =, ,$(pair))))
	$(HANDOFF) copy --into $(HANDOFF_DIR) $(HANDOFF_COPIES)
	python3 scripts/port_budget_table.py --pins flow/rbu_part/pins.tcl --sdc flow/constraints/rbu_part.sdc \
	  --lef $(HANDOFF_DIR)/rbu_part/rbu_part.lef --def $(HANDOFF_TOP_DIR)/6_final.def --count $(HANDOFF_PART_COUNT) \
	  --out $(HANDOFF_DIR)/port_budgets.txt
	$(HANDOFF) power $(HANDOFF_REPORTS) $(foreach level,$(HANDOFF_LEVELS),--limits $(level)=signoff/$(level).limits.toml) \
	  --sum-limit $(IR_SUM_LIMIT_PCT) --out $(HANDOFF_DIR)/power/power_ir.txt
	$(HANDOFF) sources --dir $(HANDOFF_DIR) $(HANDOFF_REPORTS) $(addprefix --judged ,$(HANDOFF_JUDGED)) \
	  --merged rbu_top/rbu_top.gds:rbu_part=rbu_part/rbu_part.gds \
	  --flat $(HANDOFF_FLAT_DIR) --sessions $(FLAT_SESSIONS) --flat-view rbu_top/rbu_top.v --flat-view rbu_top/rbu_top.spef \
	  --mixed $(HANDOFF_MIXED) --out $(HANDOFF_DIR)/sources.txt
	$(HANDOFF) write $(HANDOFF_DIR)

handoff-verify:
	$(HANDOFF) verify $(HANDOFF_DIR)

# BAD CASES
# Each passes only when its step fails on a bad input with the expected message. The tampered copy
# of the folder is made of hard links, and the altered file is copied whole first, so that the
# change never reaches the hand-off itself.
handoff-verify-bad:
	$(HANDOFF) verify $(HANDOFF_DIR)
	rm -rf $(HANDOFF_BAD_DIR)/folder
	mkdir -p $(HANDOFF_BAD_DIR)
	cp -al $(HANDOFF_DIR) $(HANDOFF_BAD_DIR)/folder
	cp --remove-destination $(HANDOFF_DIR)/port_budgets.txt $(HANDOFF_BAD_DIR)/folder/port_budgets.txt
	python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[-2] ^= 1; open(sys.argv[1], "wb").write(data)' \
	  $(HANDOFF_BAD_DIR)/folder/port_budgets.txt
	! $(HANDOFF) verify $(HANDOFF_BAD_DIR)/folder > $(HANDOFF_BAD_DIR)/verify.log
	grep -Fx 'FAIL handoff-verify: port_budgets.txt differs from the manifest' $(HANDOFF_BAD_DIR)/verify.log

handoff-bad: handoff-verify-bad
	sed '0,/LAYER M3 ;/s//LAYER M4 ;/' $(HANDOFF_DIR)/rbu_part/rbu_part.lef > $(HANDOFF_BAD_DIR)/pin_layer.lef
	! python3 scripts/port_budget_table.py --pins flow/rbu_part/pins.tcl --sdc flow/constraints/rbu_part.sdc \
	  --lef $(HANDOFF_BAD_DIR)/pin_layer.lef --def $(HANDOFF_TOP_DIR)/6_final.def --count $(HANDOFF_PART_COUNT) \
	  --out $(HANDOFF_BAD_DIR)/port_budgets.txt > $(HANDOFF_BAD_DIR)/budgets.log
	grep -E '^FAIL port-budgets: \S+ is on M4 in $(HANDOFF_BAD_DIR)/pin_layer.lef and on M3 in flow/rbu_part/pins.tcl$$' \
	  $(HANDOFF_BAD_DIR)/budgets.log
	! $(HANDOFF) copy --into $(HANDOFF_BAD_DIR)/copy $(call handoff_flat_copies,$(HANDOFF_BAD_DIR)/no_flat) \
	  > $(HANDOFF_BAD_DIR)/flat.log
	grep -Fx 'FAIL handoff: $(HANDOFF_BAD_DIR)/no_flat/skew_summary.txt is missing' $(HANDOFF_BAD_DIR)/flat.log
	! $(HANDOFF) power --report rbu_part=$(HANDOFF_BAD_DIR)/no_signoff/report.json \
	  --report rbu_top=$(HANDOFF_SIGNOFF_DIR)/rbu_top/report.json \
	  $(foreach level,$(HANDOFF_LEVELS),--limits $(level)=signoff/$(level).limits.toml) --sum-limit $(IR_SUM_LIMIT_PCT) \
	  --out $(HANDOFF_BAD_DIR)/power_ir.txt > $(HANDOFF_BAD_DIR)/power.log
	grep -Fx 'FAIL handoff-power: $(HANDOFF_BAD_DIR)/no_signoff/report.json is missing' $(HANDOFF_BAD_DIR)/power.log
	! $(HANDOFF) sources --dir $(HANDOFF_DIR) $(HANDOFF_REPORTS) --judged rbu_top/rbu_top.v=rbu_top:build/rbu_top/6_final.gds \
	  --out $(HANDOFF_BAD_DIR)/sources.txt > $(HANDOFF_BAD_DIR)/sources.log
	grep -Fx 'FAIL handoff-sources: rbu_top/rbu_top.v is not the build/rbu_top/6_final.gds that the sign-off of rbu_top judged' \
	  $(HANDOFF_BAD_DIR)/sources.log
