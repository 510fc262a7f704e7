# Mitewort-PNA: cases, checks and the implementation flow of both levels

SIGNOFF ?= signoff
PYTHON ?= python3
JOBS ?= 6
CI_OUT := build/ci

.PHONY: test ci cases bench mutants tile top early place-ci plan-fault clean

# The test command of continuous integration
test: ci

# Generated cases
cases:
	$(PYTHON) model/gen_cases.py

# Lock, design and bench of both levels
bench:
	$(SIGNOFF) run signoff/pna_tile.toml --only lock,design,bench --out $(CI_OUT)/bench_tile -j $(JOBS)
	$(SIGNOFF) run signoff/pna_top.toml --only lock,design,bench --out $(CI_OUT)/bench_top -j $(JOBS)

# Mutants of both levels, one after the other
mutants:
	$(SIGNOFF) run signoff/pna_tile.toml --only mutants --out $(CI_OUT)/mutants_tile -j $(JOBS)
	$(SIGNOFF) run signoff/pna_top.toml --only mutants --out $(CI_OUT)/mutants_top -j $(JOBS)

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
ci: bench
	$(MAKE) early & early_pid=$$!; \
	$(MAKE) mutants JOBS=8; mutants_status=$$?; \
	wait $$early_pid; early_status=$$?; \
	echo "CI: mutants exit $$mutants_status, flow and early sign-off exit $$early_status"; \
	test $$mutants_status -eq 0 && test $$early_status -eq 0

clean:
	rm -rf build/pna_tile build/pna_top $(CI_OUT)
