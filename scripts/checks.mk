# Project checks beside the sign-off command

PYTHON ?= python3

.PHONY: xcheck scan-sim

# Reset X check of the top RTL
xcheck:
	$(PYTHON) scripts/xcheck.py --out build/xcheck

# Scan shift through every chain of the final netlists (.v, or .odb written out first).
# SCAN_SIM_FLAGS=--break-chain=N ties one flop's scan enable low, so the check must fail.
SCAN_TOP_NETLIST ?= build/atu_top/final.v
SCAN_PORT_NETLIST ?= build/atu_port/final.v
SCAN_SIM_FLAGS ?=

scan-sim:
	$(PYTHON) scripts/scan_sim.py --top $(SCAN_TOP_NETLIST) --partition $(SCAN_PORT_NETLIST) \
	  --out build/scan_sim/final $(SCAN_SIM_FLAGS)

.PHONY: flat-timing clock-targets cell-targets check-floorplan-final own-checks

# Flat setup and hold across both levels, one corner a session
flat-timing:
	sta -no_init -no_splash -exit scripts/flat_timing.tcl

# Clock insertion delay and skew at TT, per level and across the hierarchy
clock-targets:
	$(PYTHON) scripts/clock_targets.py

# SLVT share, hold buffers, utilization, outlines and partition channels
cell-targets:
	openroad -python -exit scripts/cell_targets.py

# Floorplan and scan targets on each level's final database
check-floorplan-final: check-floorplan-final-atu_port check-floorplan-final-atu_top

check-floorplan-final-%:
	openroad -python -exit scripts/check_floorplan.py --level $* --db build/$*/final.odb \
	  --cfg flow/$*.cfg.tcl --plain build/$*/1_synth.plain.txt --stage final

# No timing path from an input port to an output port, on each level's placed
# database. port-paths-case runs the check on a netlist with a feedthrough,
# where it must fail.
.PHONY: port-paths port-paths-case
port-paths:
	LEVEL=atu_port DESIGN=build/atu_port/5_stitch.odb \
	  openroad -no_init -no_splash -exit scripts/port_paths.tcl
	LEVEL=atu_top DESIGN=build/atu_top/5_stitch.odb PARTITION_VIEWS=build/atu_top/views \
	  openroad -no_init -no_splash -exit scripts/port_paths.tcl

port-paths-case:
	! LEVEL=atu_port DESIGN=tests/cases/port_paths_bad.v TOP=port_paths_bad \
	  SDC=tests/cases/port_paths_bad.sdc openroad -no_init -no_splash -exit scripts/port_paths.tcl

# Every own check. Each one runs even after another has failed, and the target fails if any did.
OWN_CHECKS := xcheck scan-sim check-floorplan-final flat-timing clock-targets cell-targets port-paths report-hold

own-checks:
	$(MAKE) -k $(OWN_CHECKS)

# The hand-off constraints of each level, mode and corner load and time the
# hand-off netlist in sta with the kit's libraries and the hand-off files
# alone. handoff-check-case runs the check on a plain SDC file, which must
# pass, and on one that reads the environment and a helper script, which
# must fail.
HANDOFF_DIR ?= build/handoff
.PHONY: handoff-check handoff-check-case
handoff-check:
	status=0; \
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    NETLIST=$(HANDOFF_DIR)/atu_port/final.v TOP=atu_port SPEF=$(HANDOFF_DIR)/atu_port/final.spef \
	      SDC=$(HANDOFF_DIR)/atu_port/atu_port_$${mode}_$$corner.sdc CORNER=$$corner \
	      sta -no_init -no_splash -exit scripts/handoff_check.tcl || status=1; \
	    NETLIST=$(HANDOFF_DIR)/atu_top/final.v TOP=atu_top SPEF=$(HANDOFF_DIR)/atu_top/final.spef \
	      VIEWS=$(HANDOFF_DIR)/atu_port SDC=$(HANDOFF_DIR)/atu_top/atu_top_$${mode}_$$corner.sdc CORNER=$$corner \
	      sta -no_init -no_splash -exit scripts/handoff_check.tcl || status=1; \
	  done; \
	done; \
	exit $$status

handoff-check-case:
	NETLIST=tests/cases/port_paths_bad.v TOP=port_paths_bad SDC=tests/cases/port_paths_bad.sdc CORNER=typical \
	  sta -no_init -no_splash -exit scripts/handoff_check.tcl
	! NETLIST=tests/cases/port_paths_bad.v TOP=port_paths_bad SDC=tests/cases/handoff_bad.sdc CORNER=typical \
	  sta -no_init -no_splash -exit scripts/handoff_check.tcl

# The top's mutant that gives a walk slot's address register the next-level
# value on an error beat is equivalent to the design: a miter of the slot and
# its mutant proves every output alike, the read address while a read is
# offered. The always task compares the address in every cycle as well,
# where the two differ, so it must fail.
PROOF_DIR := build/proof/walk_slot_error_address
.PHONY: proof-walk-slot
proof-walk-slot:
	rm -rf $(PROOF_DIR) && mkdir -p $(PROOF_DIR)
	sed 's/^module atu_top_walk_slot\b/module atu_top_walk_slot_original/' rtl/atu_top_walk_slot.sv > $(PROOF_DIR)/original.sv
	sed -e 's/^module atu_top_walk_slot\b/module atu_top_walk_slot_mutant/' \
	  -e 's/^\( *\)status <= STATUS_BUS_ERROR;/&\n\1if (miss_type != MISS_KEY \&\& !(!entry_present || table_level == TABLE_PML4 \&\& entry_ps))\n\1  address <= {entry_frame, next_index};/' \
	  rtl/atu_top_walk_slot.sv > $(PROOF_DIR)/mutant.sv
	cmp -s $(PROOF_DIR)/original.sv $(PROOF_DIR)/mutant.sv && { echo "proof: the mutant was not made"; exit 1; } || true
	cp tests/cases/walk_slot_error_address/miter.sv tests/cases/walk_slot_error_address/miter.sby $(PROOF_DIR)/
	cd $(PROOF_DIR) && sby -f miter.sby prove
	cd $(PROOF_DIR) && ! sby -f miter.sby always
