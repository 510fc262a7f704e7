# Mitewort-PNA: cases, checks and the implementation flow of both levels

SIGNOFF ?= signoff
PYTHON ?= python3
JOBS ?= 6
CI_OUT := build/ci

.PHONY: test ci cases bench mutants carry-reach lines8 tile top early place-ci plan-fault clean checks check-faults reset-crossings four-state netlist-latency scan-shift flat-timing clock-tree hold-buffers antenna handoff handoff-faults signoff

# The test command of continuous integration
test: ci

# Generated cases
cases:
	$(PYTHON) model/gen_cases.py

# Lock, design, bench and coverage of both levels
bench:
	$(SIGNOFF) run signoff/pna_tile.toml --only lock,design,bench,coverage --out $(CI_OUT)/bench_tile -j $(JOBS)
	$(SIGNOFF) run signoff/pna_top.toml --only lock,design,bench,coverage --out $(CI_OUT)/bench_top -j $(JOBS)

# Mutants of both levels, one after the other
mutants:
	$(SIGNOFF) run signoff/pna_tile.toml --only mutants --out $(CI_OUT)/mutants_tile -j $(JOBS)
	$(SIGNOFF) run signoff/pna_top.toml --only mutants --out $(CI_OUT)/mutants_top -j $(JOBS)

# Every carry bit of tile 0's CIC stuck in turn, against the limits run
carry-reach:
	tests/carry_reach/run

# The bench at eight lines per tile, and its fault in lane 1's reset
lines8:
	tests/lines8/run
	$(call fault_run,lines8,tests/lines8/run --fault)

# Implementation to placement
tile:
	$(MAKE) -C flow tile
top:
	$(MAKE) -C flow top

# The tile through global placement with its plan check, and the check's own fault
place-ci:
	$(MAKE) -C flow ci-tile
	$(MAKE) -C flow check-plan-fault
	$(MAKE) -C flow $(CURDIR)/build/pna_top/1_synth.v

# Constraints and taps before routing: the tile placed, the top synthesized
early: place-ci
	$(SIGNOFF) run signoff/pna_tile.toml --early build/pna_tile/3_1_global.odb --out $(CI_OUT)/early_tile -j $(JOBS)
	$(SIGNOFF) run signoff/pna_top.toml --early build/pna_top/1_synth.v --out $(CI_OUT)/early_top -j $(JOBS)

# Mutants run beside the flow, which takes six threads of its own
ci: bench carry-reach lines8 reset-crossings
	$(MAKE) early & early_pid=$$!; \
	$(MAKE) mutants JOBS=8; mutants_status=$$?; \
	wait $$early_pid; early_status=$$?; \
	echo "CI: mutants exit $$mutants_status, flow and early sign-off exit $$early_status"; \
	test $$mutants_status -eq 0 && test $$early_status -eq 0

# Project checks on the built levels, each also seen to fail on a bad input
NETLIST_TILE ?= build/pna_tile/6_final.v
NETLIST_TOP ?= build/pna_top/6_final.v
NETLIST_CHECKS := reset-crossings four-state netlist-latency scan-shift flat-timing clock-tree hold-buffers
checks: $(NETLIST_CHECKS) antenna
reset-crossings:
	checks/reset_crossings/run
four-state:
	checks/four_state/run
netlist-latency:
	checks/netlist_latency/run $(NETLIST_TILE) $(NETLIST_TOP)
scan-shift:
	checks/scan_shift/run $(NETLIST_TILE)
	checks/scan_shift/run $(NETLIST_TOP) $(NETLIST_TILE)
flat-timing:
	checks/flat_timing/run $(dir $(NETLIST_TILE)) $(dir $(NETLIST_TOP))
clock-tree:
	checks/clock_tree/run $(dir $(NETLIST_TILE)) $(dir $(NETLIST_TOP))
hold-buffers:
	checks/hold_buffers/run $(dir $(NETLIST_TILE)) $(dir $(NETLIST_TOP))
antenna:
	checks/antenna/run $(dir $(NETLIST_TILE)) $(dir $(NETLIST_TOP))

# A fault run must fail on its figures (exit 1). Exit 0 missed the fault, and
# exit 2 means the check reached no verdict, for example a fault that was not placed.
fault_run = $(2) --fault; status=$$?; test $$status -eq 1 || { echo "$(1) exited with $$status on its fault, expected 1"; exit 1; }
check-faults:
	$(call fault_run,reset_crossings,checks/reset_crossings/run)
	$(call fault_run,four_state,checks/four_state/run)
	$(call fault_run,netlist_latency,checks/netlist_latency/run $(NETLIST_TILE) $(NETLIST_TOP))
	$(call fault_run,scan_shift,checks/scan_shift/run $(NETLIST_TILE))
	$(call fault_run,flat_timing,checks/flat_timing/run $(dir $(NETLIST_TILE)) $(dir $(NETLIST_TOP)))
	$(call fault_run,clock_tree,checks/clock_tree/run $(dir $(NETLIST_TILE)) $(dir $(NETLIST_TOP)))
	$(call fault_run,hold_buffers,checks/hold_buffers/run $(dir $(NETLIST_TILE)) $(dir $(NETLIST_TOP)))
	$(call fault_run,antenna,checks/antenna/run $(dir $(NETLIST_TILE)))
	$(MAKE) handoff-faults
	@echo "every project check failed on its bad input"

# The hand-off's SDC check of make handoff, on the committed constraints as
# the hand-off held them before (they source sign-off's sdc.tcl) and on its
# own files without their reference registers. HANDOFF_TOP names the top's
# folder that the hand-off was built from.
HANDOFF_TOP ?= build/pna_top
HANDOFF_SDC = $(PYTHON) flow/handoff_sdc.py --work build/handoff_sdc
handoff-faults:
	$(call fault_run,handoff_sdc,$(HANDOFF_SDC) --fault-kind source build/handoff build/pna_tile $(HANDOFF_TOP))
	$(call fault_run,handoff_sdc,$(HANDOFF_SDC) --fault-kind reference build/handoff build/pna_tile $(HANDOFF_TOP))

# Hand-off views of both levels
handoff:
	$(MAKE) -C flow handoff

# Every level from a clean build to GDS, both sign-offs, the hand-off views
# and the project checks. The top's synthesis runs beside the tile's flow,
# and the tile's sign-off beside the top's flow, each at six threads. The
# antenna check, which takes most of an hour, runs beside the top's sign-off
# and the hand-off. Each sign-off run writes runs/signoff.csv.
SIGNOFF_LOG := build/signoff_times.txt
signoff:
	rm -rf build/pna_tile build/pna_top build/handoff build/signoff build/checks
	mkdir -p build && date -u +"start %FT%TZ" > $(SIGNOFF_LOG)
	$(MAKE) -C flow -j 2 tile $(CURDIR)/build/pna_top/1_synth.v
	date -u +"tile and top synthesis %FT%TZ" >> $(SIGNOFF_LOG)
	$(SIGNOFF) run signoff/pna_tile.toml --record --out build/signoff/pna_tile -j $(JOBS) > build/signoff_tile.log 2>&1 & tile_pid=$$!; \
	$(MAKE) -C flow top; top_status=$$?; \
	date -u +"top flow %FT%TZ" >> $(SIGNOFF_LOG); \
	wait $$tile_pid; tile_status=$$?; \
	date -u +"tile sign-off %FT%TZ" >> $(SIGNOFF_LOG); \
	tail -n 1 build/signoff_tile.log; \
	test $$top_status -eq 0 && test $$tile_status -eq 0
	$(MAKE) antenna > build/antenna.log 2>&1 & antenna_pid=$$!; \
	$(SIGNOFF) run signoff/pna_top.toml --record --out build/signoff/pna_top -j $(JOBS) && \
	date -u +"top sign-off %FT%TZ" >> $(SIGNOFF_LOG) && \
	$(MAKE) handoff && \
	$(MAKE) $(NETLIST_CHECKS) check-faults; status=$$?; \
	wait $$antenna_pid; antenna_status=$$?; \
	date -u +"handoff and checks %FT%TZ" >> $(SIGNOFF_LOG); \
	tail -n 1 build/antenna.log; \
	test $$status -eq 0 && test $$antenna_status -eq 0

clean:
	rm -rf build/pna_tile build/pna_top $(CI_OUT)
