# Squilla-DMU build

SHELL := /bin/bash
SIGNOFF_OUT = build/signoff-runs

.PHONY: all model bench coverage early ci signoff check-faults clean

all: place

include flow/flow.mk
include flow/backend.mk
include tb/netlist.mk
include flow/handoff.mk

# protocol models (rumur), outside CI
model:
	$(MAKE) -C model/murphi

# testbench on the RTL, with coverage and mutants
bench:
	signoff run signoff/dmu.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/bench

coverage:
	signoff run signoff/dmu.toml --only coverage,mutants --out $(SIGNOFF_OUT)/coverage

# constraints and taps on the placed database
early: $(FLOW_BUILD)/global_place.odb
	signoff run signoff/dmu.toml --early $(FLOW_BUILD)/global_place.odb

ci: bench flow-ci early

# Whole sign-off on the routed database and its GDS, then the project's own
# checks: floorplan, pins and chains, SLVT share and the netlist
# simulations. Every part runs, and the target fails if any part failed.
# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv.
SIGNOFF_FLAGS =
signoff: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds
	@failed=""; \
	signoff run signoff/dmu.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/signoff || failed="$$failed signoff"; \
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/final.odb || failed="$$failed floorplan"; \
	python3 scripts/check_vt_share.py $(FLOW_BUILD)/final.def || failed="$$failed vt_share"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan_shift"; \
	$(MAKE) --no-print-directory four-state || failed="$$failed four_state"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "signoff command and own checks finished; see the verdict above"

# The project's own checks on faulty inputs, each of which must fail
check-faults: check-floorplan-faults netlist-sim-faults handoff-faults
	! python3 scripts/check_vt_share.py tests/cases/vt_share_fault.def

clean:
	rm -rf build/*
