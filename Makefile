FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

NUM_CORES = 4

# Flops must map to DFFHQN, whose scan twin is SDFH, and never to DFFHQx4, which has none. The platform
# overwrites DONT_USE_CELLS in its own config, so the list goes on the command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS in build/LEVEL, with results, logs and reports side by side
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=build/$(1) \
	RESULTS_DIR=build/$(1) \
	LOG_DIR=build/$(1)/logs \
	REPORTS_DIR=build/$(1)/reports \
	OBJECTS_DIR=build/$(1)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

# ORFS rebuilds synthesis by file date only, and a fresh checkout has new dates
# on old content. A stamp of the content of the sources, the level's config and
# its synthesis scripts removes the netlist when that content changes, so that
# ORFS synthesizes again; an unchanged netlist leaves the later stages as they are.
# $(call synth_stamp,LEVEL)
synth_stamp = mkdir -p build/$(1)/stamps && \
	cat $$(find rtl -name '*.sv' -o -name '*.v' | LC_ALL=C sort) flow/$(1)/config.mk \
	  $$(ls flow/$(1)/synth*.tcl 2>/dev/null) | sha1sum > build/$(1)/stamps/synth.sha.new && \
	if ! cmp -s build/$(1)/stamps/synth.sha.new build/$(1)/stamps/synth.sha; then \
	  echo "synthesis inputs of $(1) changed"; rm -f build/$(1)/1_*.v build/$(1)/1_*.odb build/$(1)/1_*.rtlil; fi
synth_stamp_done = mv build/$(1)/stamps/synth.sha.new build/$(1)/stamps/synth.sha

.PHONY: synth-part synth-top
synth-part:
	@$(call synth_stamp,rbu_part)
	$(call orfs,rbu_part) synth
	@$(call synth_stamp_done,rbu_part)
	cmp -s build/rbu_part/1_2_yosys.v build/rbu_part/1_synth.v || cp build/rbu_part/1_2_yosys.v build/rbu_part/1_synth.v
	python3 flow/scripts/cell_count.py build/rbu_part/1_synth.v | tee build/rbu_part/reports/cell_count.txt

# The top's netlist is all that synthesis gives until the partition has a LEF, which the database needs.
synth-top:
	@$(call synth_stamp,rbu_top)
	$(call orfs,rbu_top) build/rbu_top/1_2_yosys.v
	@$(call synth_stamp_done,rbu_top)
	cmp -s build/rbu_top/1_2_yosys.v build/rbu_top/1_synth.v || cp build/rbu_top/1_2_yosys.v build/rbu_top/1_synth.v
	python3 flow/scripts/cell_count.py build/rbu_top/1_synth.v | tee build/rbu_top/reports/cell_count.txt

# SCAN SHIFT SIMULATION
# The broken run ties one SI low and passes only if the simulation catches it.
.PHONY: scan-shift-part scan-shift-part-broken scan-shift-part-final scan-shift-part-final-broken \
	scan-shift-top scan-shift-top-broken
scan-shift-part:
	python3 tests/scan/scan_shift.py rbu_part

scan-shift-part-broken:
	python3 tests/scan/scan_shift.py rbu_part --break-chain 0

# The final netlist holds the chains as the clock tree stage re-formed them.
scan-shift-part-final:
	python3 tests/scan/scan_shift.py rbu_part --netlist build/rbu_part/6_final.v \
	  --chains build/rbu_part/scan_chains_tree.txt --work build/rbu_part/scan_shift_final

scan-shift-part-final-broken:
	python3 tests/scan/scan_shift.py rbu_part --netlist build/rbu_part/6_final.v \
	  --chains build/rbu_part/scan_chains_tree.txt --work build/rbu_part/scan_shift_final --break-chain 0

scan-shift-top:
	python3 tests/scan/scan_shift.py rbu_top

scan-shift-top-broken:
	python3 tests/scan/scan_shift.py rbu_top --break-chain 320

# FOUR-STATE RESET SIMULATION
# Each broken run puts one fault in a copy of the RTL and passes only if the simulation catches it:
# a FIFO count without reset, and the fetch arbiter's signed round-robin index.
.PHONY: fourstate fourstate-broken fourstate-broken-arbiter
fourstate:
	python3 tests/fourstate/run.py

fourstate-broken:
	python3 tests/fourstate/run.py --broken

fourstate-broken-arbiter:
	python3 tests/fourstate/run.py --broken-arbiter

# LANDING CHECKS
.PHONY: ci
ci:
	bash scripts/ci.sh

# SIGN-OFF
# Every level from the committed files to GDS, the sign-off command at both
# levels and the project's own checks. It takes hours and runs outside CI.
.PHONY: signoff signoff-part signoff-top
# A failed sign-off run does not stop the rest; the last step fails unless
# both levels have the verdict PASS.
signoff:
	$(MAKE) --no-print-directory gds-part part-views
	$(MAKE) --no-print-directory scan-shift-part-final
	$(MAKE) --no-print-directory scan-shift-part-final-broken
	-$(MAKE) --no-print-directory signoff-part
	$(MAKE) --no-print-directory handoff-part
	$(MAKE) --no-print-directory gds-top
	-$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory own-checks-bad
	-$(MAKE) --no-print-directory handoff
	python3 scripts/signoff_verdict.py build/signoff/rbu_part/report.json build/signoff/rbu_top/report.json
	$(MAKE) --no-print-directory handoff-verify

signoff-part:
	signoff run signoff/rbu_part.toml

signoff-top:
	signoff run signoff/rbu_top.toml

-include flow/stages.mk
-include flow/signoff.mk
-include flow/handoff.mk
