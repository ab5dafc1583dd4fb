# OWN SIGN-OFF CHECKS
# What the signoff command does not measure, read from its runs of both levels. Every path is a
# variable, so that a check can be pointed at other files (make port-skew TOP_NETLIST=...).

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OWN_THREADS ?= 4

PART_SIGNOFF ?= build/signoff/rbu_part
TOP_SIGNOFF ?= build/signoff/rbu_top
PART_NETLIST ?= $(PART_SIGNOFF)/layout/final.v
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
PART_ODB ?= $(PART_SIGNOFF)/layout/final.odb
PART_REPORT ?= $(PART_SIGNOFF)/report.json
TOP_REPORT ?= $(TOP_SIGNOFF)/report.json
PART_CHAINS ?= build/rbu_part/scan_chains_tree.txt
TOP_CHAINS ?= build/rbu_top/scan_chains.txt
# % stands for the corner (SS or FF)
PART_SPEF ?= $(PART_SIGNOFF)/parasitics/%.spef
TOP_SPEF ?= $(TOP_SIGNOFF)/parasitics/%.spef

FLAT_DIR ?= build/flat
CHECK_DIR ?= build/checks

SLVT_LIMIT_PCT = 25
PLANNED_UTILIZATION_PCT = 52
SCAN_CHAIN_MAX = 250
IR_SUM_LIMIT_PCT = 3
BUS_STAGES = 4
PORT_SKEW_PS = 30

OWN_CHECKS = flat-timing bus-latency port-skew slvt-share utilization chain-lengths ir-sum
OWN_BAD_CHECKS = $(addsuffix -bad,$(OWN_CHECKS))

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(OWN_BAD_CHECKS) own-inputs-force

# Each check runs even when an earlier one fails, and the summary names every failure.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

own-checks-bad:
	@failed=""; \
	for check in $(OWN_BAD_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad cases not caught:$$failed"; exit 1; fi; \
	echo "every bad case caught"

# FLAT TIMING SESSIONS
# One sta session a mode and corner. The record of input paths changes only when a path does, so
# pointing a variable elsewhere reruns the sessions, and a missing file is reported by the session
# itself rather than by make. A session that stops keeps its results as stopped.tsv, so that the
# next make runs it again.
corner_of = $(lastword $(subst _, ,$(1)))
mode_of = $(firstword $(subst _, ,$(1)))
FLAT_SESSIONS = func_SS func_FF shift_SS shift_FF
FUNC_SESSIONS = func_SS func_FF
FLAT_SCRIPTS = scripts/flat_timing.tcl flow/constraints/rbu_top.sdc \
	flow/scripts/rbu_top_settings.tcl flow/scripts/rbu_part_settings.tcl
FLAT_FILES = $(TOP_NETLIST) $(PART_NETLIST) $(foreach corner,SS FF,$(subst %,$(corner),$(TOP_SPEF) $(PART_SPEF)))

own-inputs-force:

$(FLAT_DIR)/inputs.txt: own-inputs-force
	@mkdir -p $(@D)
	@echo '$(FLAT_FILES)' | cmp -s - $@ || echo '$(FLAT_FILES)' > $@

# $(call flat_session,SESSION,OUT,CHECKS,TOP_SPEF,PART_SPEF,EDITS)
flat_session = mkdir -p $(2) && \
	FLAT_MODE=$(call mode_of,$(1)) FLAT_CORNER=$(call corner_of,$(1)) FLAT_OUT=$(2) FLAT_CHECKS="$(3)" \
	FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_PART_NETLIST=$(PART_NETLIST) \
	FLAT_TOP_SPEF=$(4) FLAT_PART_SPEF=$(5) FLAT_EDIT="$(6)" PLATFORM_DIR=$(PLATFORM_DIR) \
	sta -no_init -no_splash -exit -threads $(OWN_THREADS) scripts/flat_timing.tcl > $(2)/sta.log 2>&1 \
	|| { mv -f $(2)/results.tsv $(2)/stopped.tsv 2>/dev/null; tail -n 5 $(2)/sta.log; echo "flat session $(1) stopped"; }

$(FLAT_DIR)/%/results.tsv: $(FLAT_DIR)/inputs.txt $(wildcard $(FLAT_FILES)) $(FLAT_SCRIPTS)
	$(call flat_session,$*,$(FLAT_DIR)/$*,$(if $(filter func,$(call mode_of,$*)),timing bus skew,timing),$(subst %,$(call corner_of,$*),$(TOP_SPEF)),$(subst %,$(call corner_of,$*),$(PART_SPEF)))

FLAT_REPORT = python3 scripts/flat_report.py

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/results.tsv)
	$(FLAT_REPORT) timing $(addprefix $(FLAT_DIR)/,$(FLAT_SESSIONS)) --summary $(FLAT_DIR)/timing_summary.txt

bus-latency: $(foreach session,$(FUNC_SESSIONS),$(FLAT_DIR)/$(session)/results.tsv)
	$(FLAT_REPORT) bus $(addprefix $(FLAT_DIR)/,$(FUNC_SESSIONS)) --stages $(BUS_STAGES) \
	  --summary $(FLAT_DIR)/bus_summary.txt

port-skew: $(foreach session,$(FUNC_SESSIONS),$(FLAT_DIR)/$(session)/results.tsv)
	$(FLAT_REPORT) skew $(addprefix $(FLAT_DIR)/,$(FUNC_SESSIONS)) --window-ps $(PORT_SKEW_PS) \
	  --summary $(FLAT_DIR)/skew_summary.txt

# LEVEL CHECKS
LEVEL_CHECKS = python3 scripts/level_checks.py

slvt-share:
	$(LEVEL_CHECKS) slvt --netlist rbu_part=$(PART_NETLIST) --netlist rbu_top=$(TOP_NETLIST) --limit $(SLVT_LIMIT_PCT)

utilization:
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/rbu_part_utilization.txt
	UTILIZATION_ODB=$(PART_ODB) UTILIZATION_STATS=$(CHECK_DIR)/rbu_part_utilization.txt \
	  openroad -no_init -no_splash -exit -threads 1 scripts/utilization.tcl > $(CHECK_DIR)/utilization.log 2>&1 \
	  || tail -n 3 $(CHECK_DIR)/utilization.log
	$(LEVEL_CHECKS) utilization --level rbu_part --stats $(CHECK_DIR)/rbu_part_utilization.txt \
	  --config signoff/rbu_part.toml --report $(PART_REPORT) --planned $(PLANNED_UTILIZATION_PCT)

chain-lengths:
	@failed=0; \
	$(LEVEL_CHECKS) chains --level rbu_part --chains $(PART_CHAINS) --netlist $(PART_NETLIST) \
	  --platform $(PLATFORM_DIR) --max-length $(SCAN_CHAIN_MAX) || failed=1; \
	$(LEVEL_CHECKS) chains --level rbu_top --chains $(TOP_CHAINS) --netlist $(TOP_NETLIST) \
	  --platform $(PLATFORM_DIR) --max-length $(SCAN_CHAIN_MAX) || failed=1; \
	exit $$failed

ir-sum:
	$(LEVEL_CHECKS) ir --part-report $(PART_REPORT) --top-report $(TOP_REPORT) --limit $(IR_SUM_LIMIT_PCT)

# BAD CASES
# Each passes only when its check fails on a bad input with the expected message. The flat ones
# run one session at FF in func mode.
BAD_DIR = $(FLAT_DIR)/bad

flat-timing-bad:
	rm -rf $(BAD_DIR)/timing
	$(call flat_session,func_FF,$(BAD_DIR)/timing,timing,$(subst %,FF,$(TOP_SPEF)),tests/cases/spef_truncated.spef)
	! $(FLAT_REPORT) timing $(BAD_DIR)/timing --summary $(BAD_DIR)/timing_summary.txt > $(BAD_DIR)/timing.log
	grep -F 'FAIL flat-timing timing: parasitics unreadable for u_part0 u_part1' $(BAD_DIR)/timing_summary.txt
	grep -E 'FAIL flat-timing timing: [0-9]+ unannotated' $(BAD_DIR)/timing_summary.txt

bus-latency-bad:
	rm -rf $(BAD_DIR)/bus
	$(call flat_session,func_FF,$(BAD_DIR)/bus,bus,$(subst %,FF,$(TOP_SPEF)),$(subst %,FF,$(PART_SPEF)),tests/cases/nf_extra_stage.tcl)
	! $(FLAT_REPORT) bus $(BAD_DIR)/bus --stages $(BUS_STAGES) --summary $(BAD_DIR)/bus_summary.txt > $(BAD_DIR)/bus.log
	grep -F 'nf_in_data[17] reaches nf_out_data[17] through 5 registers, wanted 4' $(BAD_DIR)/bus_summary.txt

port-skew-bad:
	rm -rf $(BAD_DIR)/skew
	$(call flat_session,func_FF,$(BAD_DIR)/skew,skew,$(subst %,FF,$(TOP_SPEF)),$(subst %,FF,$(PART_SPEF)),tests/cases/port_register_late.tcl)
	! $(FLAT_REPORT) skew $(BAD_DIR)/skew --window-ps $(PORT_SKEW_PS) --summary $(BAD_DIR)/skew_summary.txt > $(BAD_DIR)/skew.log
	grep -E 'FAIL port-skew skew: u_part3/cmd_valid_q\S*/CLK \(partition side of u_part3/cmd_valid\) is \+' $(BAD_DIR)/skew_summary.txt

slvt-share-bad:
	mkdir -p $(CHECK_DIR)
	! $(LEVEL_CHECKS) slvt --netlist rbu_part=tests/cases/slvt_heavy.v --limit $(SLVT_LIMIT_PCT) > $(CHECK_DIR)/slvt_bad.log
	grep -F 'FAIL slvt rbu_part: 2 SLVT of 4 cells, 50.00%' $(CHECK_DIR)/slvt_bad.log

utilization-bad:
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/rbu_part_utilization.txt
	UTILIZATION_ODB=$(PART_ODB) UTILIZATION_STATS=$(CHECK_DIR)/rbu_part_utilization.txt \
	  openroad -no_init -no_splash -exit -threads 1 scripts/utilization.tcl > $(CHECK_DIR)/utilization.log 2>&1 \
	  || tail -n 3 $(CHECK_DIR)/utilization.log
	! $(LEVEL_CHECKS) utilization --level rbu_part --stats $(CHECK_DIR)/rbu_part_utilization.txt \
	  --config tests/cases/utilization_goal.toml > $(CHECK_DIR)/utilization_bad.log
	grep -E 'FAIL utilization rbu_part: [0-9.]+% against the goal in tests/cases/utilization_goal.toml' $(CHECK_DIR)/utilization_bad.log

chain-lengths-bad:
	mkdir -p $(CHECK_DIR)
	! $(LEVEL_CHECKS) chains --level rbu_part --chains tests/cases/scan_chains_long.txt --netlist $(PART_NETLIST) \
	  --platform $(PLATFORM_DIR) --max-length $(SCAN_CHAIN_MAX) > $(CHECK_DIR)/chains_long.log
	grep -F 'FAIL chains rbu_part: chain 3 has 251 flops, at most 250' $(CHECK_DIR)/chains_long.log
	! $(LEVEL_CHECKS) chains --level rbu_top --chains tests/cases/scan_chain_sync_end.txt --netlist $(TOP_NETLIST) \
	  --platform $(PLATFORM_DIR) --max-length $(SCAN_CHAIN_MAX) > $(CHECK_DIR)/chains_sync_end.log
	grep -F 'FAIL chains rbu_top: chain 320 ends on the synchronizer first stage u_main_regs.u_req_sync.stage1' \
	  $(CHECK_DIR)/chains_sync_end.log

ir-sum-bad:
	mkdir -p $(CHECK_DIR)
	! $(LEVEL_CHECKS) ir --part-report tests/cases/ir_report_high.json --top-report tests/cases/ir_report_high.json \
	  --limit $(IR_SUM_LIMIT_PCT) > $(CHECK_DIR)/ir_bad.log
	grep -F 'FAIL ir VDD: partition 1.600% + top 1.600% = 3.200% of the supply, at most 3%' $(CHECK_DIR)/ir_bad.log
