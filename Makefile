# Mitewort-PNA: cases, checks and the implementation flow of both levels

SIGNOFF ?= signoff
PYTHON ?= python3
JOBS ?= 6
CI_OUT := build/ci

.PHONY: test ci cases bench mutants carry-reach tile top early place-ci plan-fault clean checks check-faults four-state netlist-latency scan-shift flat-timing clock-tree hold-buffers checks-eco check-faults-eco handoff signoff eco-src eco-status eco-bench eco-mutants eco-old-rtl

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
ci: bench carry-reach eco-bench eco-old-rtl
	$(MAKE) early & early_pid=$$!; \
	$(MAKE) mutants eco-mutants JOBS=8; mutants_status=$$?; \
	wait $$early_pid; early_status=$$?; \
	echo "CI: mutants exit $$mutants_status, flow and early sign-off exit $$early_status"; \
	test $$mutants_status -eq 0 && test $$early_status -eq 0

# Project checks on the built levels, each also seen to fail on a bad input
NETLIST_TILE ?= build/pna_tile/6_final.v
NETLIST_TOP ?= build/pna_top/6_final.v
checks: four-state netlist-latency scan-shift flat-timing clock-tree hold-buffers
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

# The same checks on the ECO of release 1.2: its netlist and folder, and its
# patched sources where a check simulates RTL or the bench. The tile is the
# release's.
ECO_TOP ?= build/pna_top_eco
ECO_SOURCE ?= $(ECO_TOP)/src
ECO_CHECKS := build/checks/eco
checks-eco:
	checks/four_state/run --source $(ECO_SOURCE) --out $(ECO_CHECKS)/four_state
	checks/netlist_latency/run $(NETLIST_TILE) $(ECO_TOP)/6_final.v --source $(ECO_SOURCE) --out $(ECO_CHECKS)/netlist_latency
	checks/scan_shift/run $(NETLIST_TILE) --work $(ECO_CHECKS)/scan_shift_tile
	checks/scan_shift/run $(ECO_TOP)/6_final.v $(NETLIST_TILE) --work $(ECO_CHECKS)/scan_shift
	checks/flat_timing/run $(dir $(NETLIST_TILE)) $(ECO_TOP) --out $(ECO_CHECKS)/flat_timing
	checks/clock_tree/run $(dir $(NETLIST_TILE)) $(ECO_TOP) --out $(ECO_CHECKS)/clock_tree
	checks/hold_buffers/run $(dir $(NETLIST_TILE)) $(ECO_TOP) --out $(ECO_CHECKS)/hold_buffers
# A fault run must fail on its figures (exit 1). Exit 0 missed the fault, and
# exit 2 means the check reached no verdict, for example a fault that was not placed.
fault_run = $(2) --fault; status=$$?; test $$status -eq 1 || { echo "$(1) exited with $$status on its fault, expected 1"; exit 1; }
check-faults:
	$(call fault_run,four_state,checks/four_state/run)
	$(call fault_run,netlist_latency,checks/netlist_latency/run $(NETLIST_TILE) $(NETLIST_TOP))
	$(call fault_run,scan_shift,checks/scan_shift/run $(NETLIST_TILE))
	$(call fault_run,flat_timing,checks/flat_timing/run $(dir $(NETLIST_TILE)) $(dir $(NETLIST_TOP)))
	$(call fault_run,clock_tree,checks/clock_tree/run $(dir $(NETLIST_TILE)) $(dir $(NETLIST_TOP)))
	$(call fault_run,hold_buffers,checks/hold_buffers/run $(dir $(NETLIST_TILE)) $(dir $(NETLIST_TOP)))
	@echo "every project check failed on its bad input"
check-faults-eco:
	$(call fault_run,four_state,checks/four_state/run --source $(ECO_SOURCE) --out $(ECO_CHECKS)/four_state_fault)
	$(call fault_run,netlist_latency,checks/netlist_latency/run $(NETLIST_TILE) $(ECO_TOP)/6_final.v --source $(ECO_SOURCE) --out $(ECO_CHECKS)/netlist_latency_fault)
	$(call fault_run,scan_shift,checks/scan_shift/run $(ECO_TOP)/6_final.v $(NETLIST_TILE) --work $(ECO_CHECKS)/scan_shift_fault)
	$(call fault_run,flat_timing,checks/flat_timing/run $(dir $(NETLIST_TILE)) $(ECO_TOP) --out $(ECO_CHECKS)/flat_timing_fault)
	$(call fault_run,clock_tree,checks/clock_tree/run $(dir $(NETLIST_TILE)) $(ECO_TOP) --out $(ECO_CHECKS)/clock_tree_fault)
	$(call fault_run,hold_buffers,checks/hold_buffers/run $(dir $(NETLIST_TILE)) $(ECO_TOP) --out $(ECO_CHECKS)/hold_buffers_fault)
	@echo "every project check failed on its bad input, on the ECO of the top"

# Hand-off views of both levels, the top's from the ECO of release 1.2
handoff:
	$(MAKE) -C flow -f eco.mk handoff HANDOFF_TOP=build/pna_top_eco

# Release 1.2, the ECO on release 1.1's routed top: the patched copy of the
# sources, then the ECO stage from the database that make top builds
eco-src:
	$(MAKE) -C flow -f eco.mk eco-src
eco-status:
	$(MAKE) -C flow -f eco.mk eco-status

# The ECO's bench, coverage and mutants on the patched RTL, and the patched
# bench on release 1.1's RTL, where its bit 20 and ID checks must fail
eco-bench: eco-src
	$(SIGNOFF) run signoff/pna_top_eco.toml --only lock,design,bench,coverage --out $(CI_OUT)/bench_top_eco -j $(JOBS)
eco-mutants: eco-src
	$(SIGNOFF) run signoff/pna_top_eco.toml --only mutants --out $(CI_OUT)/mutants_top_eco -j $(JOBS)
eco-old-rtl: eco-src
	eco/check_old_rtl

# Every level from a clean build to GDS, then release 1.1's sign-off, the
# ECO of release 1.2 beside the top's sign-off, the ECO's sign-off, its
# hand-off views and the project checks on its netlist. The top's synthesis
# runs beside the tile's flow, and the tile's sign-off beside the top's
# flow, each at six threads. Each sign-off run writes runs/signoff.csv.
SIGNOFF_LOG := build/signoff_times.txt
signoff:
	rm -rf build/pna_tile build/pna_top build/pna_top_eco build/handoff build/signoff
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
	$(SIGNOFF) run signoff/pna_top.toml --record --out build/signoff/pna_top -j $(JOBS) > build/signoff_top.log 2>&1 & top_pid=$$!; \
	$(MAKE) eco-status; eco_status=$$?; \
	date -u +"ECO stage %FT%TZ" >> $(SIGNOFF_LOG); \
	wait $$top_pid; top_status=$$?; \
	date -u +"top sign-off %FT%TZ" >> $(SIGNOFF_LOG); \
	tail -n 1 build/signoff_top.log; \
	test $$eco_status -eq 0 && test $$top_status -eq 0
	$(SIGNOFF) run signoff/pna_top_eco.toml --record --out build/signoff/pna_top_eco -j $(JOBS)
	date -u +"ECO sign-off %FT%TZ" >> $(SIGNOFF_LOG)
	$(MAKE) handoff
	$(MAKE) checks-eco check-faults-eco
	date -u +"handoff and checks %FT%TZ" >> $(SIGNOFF_LOG)

clean:
	rm -rf build/pna_tile build/pna_top $(CI_OUT)
