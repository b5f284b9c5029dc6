# moated-ATU build

THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff
export THREADS

.PHONY: all ci ci-flow test-model bench-ci early-ci check-floorplan-ci place model clean signoff signoff-build views

all: place

include flow/Makefile.flow
include flow/Makefile.top
include flow/Makefile.scan
include flow/Makefile.route
include model/model.mk
include flow/Makefile.topback
include flow/Makefile.handoff
include scripts/checks.mk

# Reference model
test-model:
	$(PYTHON) -m pytest -q tests

# Bench, coverage, mutants and the other checks that need only the sources
SIGNOFF_CORES ?= $(THREADS)
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

bench-ci:
	$(SIGNOFF) run signoff/atu_port.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/signoff/ci_atu_port
	$(SIGNOFF) run signoff/atu_top.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/signoff/ci_atu_top

# Constraints on the placed partition and the synthesized top
early-ci: stitch-atu_port synth-atu_top views-atu_port
	$(SIGNOFF) run signoff/atu_port.toml -j $(THREADS) --early build/atu_port/5_stitch.odb --out build/signoff/early_atu_port
	$(SIGNOFF) run signoff/atu_top.toml -j $(THREADS) --early build/atu_top/1_synth.v --out build/signoff/early_atu_top \
	  -D partition_views=build/atu_top/views

# Floorplan and scan targets on the placed partition
check-floorplan-ci: stitch-atu_port
	openroad -python -exit scripts/check_floorplan.py --level atu_port --db build/atu_port/5_stitch.odb \
	  --cfg flow/atu_port.cfg.tcl --plain build/atu_port/1_synth.plain.txt --stage place

# The function checks and the flow share the machine: seven cores each
ci-flow: stitch-atu_port synth-atu_top early-ci check-floorplan-ci

ci: test-model handoff-check-case proof-walk-slot
	$(MAKE) -j 2 --output-sync=target bench-ci ci-flow THREADS=7 SIGNOFF_CORES=7

clean:
	rm -rf build/*

# Every level from a clean checkout to GDS. The top's floorplan and placement
# read the placed partition's views, its clock tree and routing the partition's
# clock-tree views, and its ECO and finish the routed partition's views, so two
# jobs (8 and 7 threads, Makefile.flow) let the top run while the partition routes.
signoff-build:
	$(MAKE) -j 2 gds-atu_top routed-views-atu_port

# Sign-off of both levels and the own checks; every one runs even if one fails
signoff: signoff-build
	status=0; \
	$(SIGNOFF) run signoff/atu_port.toml -j $(THREADS) || status=1; \
	$(SIGNOFF) run signoff/atu_top.toml -j $(THREADS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# Hand-off views of each level under build/handoff, with constraints resolved
# for each mode and corner (flow/Makefile.handoff)
views: signoff-build views-atu_top handoff-sdc
	mkdir -p $(HANDOFF)/atu_port $(HANDOFF)/atu_top
	cp $(BUILD)/atu_port/final.gds $(BUILD)/atu_port/final.v $(BUILD)/atu_port/final.spef $(HANDOFF)/atu_port/
	cp $(ROUTED_VIEWS)/atu_port.lef $(ROUTED_VIEWS)/atu_port_slow.lib $(ROUTED_VIEWS)/atu_port_typical.lib \
	  $(ROUTED_VIEWS)/atu_port_fast.lib $(HANDOFF)/atu_port/
	cp $(BUILD)/atu_top/final.gds $(BUILD)/atu_top/final.v $(BUILD)/atu_top/final.spef $(HANDOFF)/atu_top/
	cp $(TOP_HANDOFF_VIEWS)/atu_top.lef $(TOP_HANDOFF_VIEWS)/atu_top_slow.lib $(TOP_HANDOFF_VIEWS)/atu_top_typical.lib \
	  $(TOP_HANDOFF_VIEWS)/atu_top_fast.lib $(HANDOFF)/atu_top/
	$(MAKE) handoff-check
