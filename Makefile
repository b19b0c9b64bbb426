# Squilla-DMU build

SHELL := /bin/bash
SIGNOFF_OUT = build/signoff-runs

.PHONY: all model bench coverage early ci ci-parts signoff check-faults apply-loop apply-loop-faults clean

all: place

include flow/flow.mk
include flow/backend.mk
include tb/netlist.mk
include flow/handoff.mk
include eco/eco.mk
include eco/patch.mk
include eco/layout.mk
include fast/fast.mk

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

# CI's parts run side by side: the bench with coverage and mutants, the
# revisions' design and bench checks, each revision's synthesis with its
# own early sign-off, and the flows of dmu and dmu_fast through global
# placement with their early sign-off. Each part keeps its log whole in
# the output.
CI_JOBS = 6
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-parts

ci-parts: bench eco-ci eco-early flow-ci early fast-ci

# Whole sign-off on the routed database and its GDS, then the project's own
# checks: floorplan, pins and chains, SLVT share, clock skew, the apply loop
# and the netlist simulations, then the same for each ECO revision and for
# the faster grade dmu_fast, which builds in its own tree. Every
# part runs, and the target fails if any part failed.
# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv.
SIGNOFF_FLAGS =
signoff: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds
	@failed=""; \
	signoff run signoff/dmu.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/signoff || failed="$$failed signoff"; \
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/final.odb || failed="$$failed floorplan"; \
	python3 scripts/check_vt_share.py $(FLOW_BUILD)/final.def || failed="$$failed vt_share"; \
	$(MAKE) --no-print-directory skew || failed="$$failed skew"; \
	$(MAKE) --no-print-directory apply-loop || failed="$$failed apply_loop"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan_shift"; \
	$(MAKE) --no-print-directory four-state || failed="$$failed four_state"; \
	for revision in $(ECO_REVISIONS); do \
	  $(MAKE) --no-print-directory eco-signoff-$$revision || failed="$$failed $$revision"; \
	done; \
	$(MAKE) --no-print-directory fast-signoff || failed="$$failed dmu_fast"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "signoff command and own checks finished at every level; see the verdicts above"

# The project's own checks on faulty inputs, each of which must fail
check-faults: check-floorplan-faults netlist-sim-faults handoff-faults apply-loop-faults skew-faults eco-share-fault eco-patch-fault \
  eco-metal-faults
	! python3 scripts/check_vt_share.py tests/cases/vt_share_fault.def

# Apply window's one-cycle loop on a routed database at the slow corner
APPLY_LOOP_DB = $(FLOW_BUILD)/final.odb
APPLY_LOOP_SPEF = $(FLOW_BUILD)/final.spef
APPLY_LOOP_SDC = constraints/dmu_func.sdc
apply_loop_run = APPLY_LOOP_DB=$(APPLY_LOOP_DB) APPLY_LOOP_SPEF=$(1) APPLY_LOOP_SDC=$(2) \
  QT_QPA_PLATFORM=offscreen openroad -no_init -threads 1 -exit scripts/report_apply_loop.tcl

apply-loop:
	$(call apply_loop_run,$(APPLY_LOOP_SPEF),$(APPLY_LOOP_SDC))

# The loop check must fail at a clock that the loop cannot meet, and on a
# SPEF cut down to its first net, which reads without an error.
APPLY_LOOP_FAULTS = build/apply-loop-faults
apply-loop-faults:
	mkdir -p $(APPLY_LOOP_FAULTS)
	$(call apply_loop_run,$(APPLY_LOOP_SPEF),tests/cases/apply_loop_fast_clock.sdc) \
	  > $(APPLY_LOOP_FAULTS)/fast_clock.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|apply loop setup)" $(APPLY_LOOP_FAULTS)/fast_clock.log; \
	  [ $$status -ne 0 ] && grep -q "^FAIL  apply loop slack is negative" $(APPLY_LOOP_FAULTS)/fast_clock.log
	awk '{print} /^\*END/ && net {exit} /^\*D_NET/ {net = 1}' $(APPLY_LOOP_SPEF) > $(APPLY_LOOP_FAULTS)/one_net.spef
	$(call apply_loop_run,$(APPLY_LOOP_FAULTS)/one_net.spef,$(APPLY_LOOP_SDC)) \
	  > $(APPLY_LOOP_FAULTS)/one_net.log 2>&1; \
	  status=$$?; grep "^FAIL" $(APPLY_LOOP_FAULTS)/one_net.log; \
	  [ $$status -ne 0 ] && grep -q "^FAIL  net driven by .* has no parasitics" $(APPLY_LOOP_FAULTS)/one_net.log
	@echo "apply loop check failed on both faulty inputs"

# Clock insertion delay and skew, one session for each corner. Each gated
# branch must stay within half a trim step of the free registers' mean, and
# the clocks' means within the budget that the plan derives.
SKEW_DB = $(FLOW_BUILD)/final.odb
SKEW_SPEF = $(FLOW_BUILD)/final.spef
SKEW_OUT = build/skew
SKEW_BUDGET = SKEW_BRANCH_LIMIT_SS=13 SKEW_BRANCH_LIMIT_FF=8 SKEW_OFFSET_LIMIT=15
skew_run = $(SKEW_BUDGET) SKEW_DB=$(1) SKEW_SPEF=$(2) SKEW_CORNER=$(3) $(4) \
  QT_QPA_PLATFORM=offscreen openroad -no_init -threads 1 -exit scripts/report_clock_skew.tcl

skew:
	@mkdir -p $(SKEW_OUT)
	@failed=0; \
	for corner in slow fast; do \
	  $(call skew_run,$(SKEW_DB),$(SKEW_SPEF),$$corner) > $(SKEW_OUT)/$$corner.log 2>&1 || failed=1; \
	  grep -E "^(SS|FF|ok|FAIL)" $(SKEW_OUT)/$$corner.log; \
	done; \
	[ $$failed -eq 0 ]

# The skew check must fail with three buffers ahead of one clock gate.
skew-faults:
	@mkdir -p $(SKEW_OUT)
	$(call skew_run,$(SKEW_DB),$(SKEW_SPEF),slow,SKEW_EDITS=tests/cases/skew_late_gate.tcl) \
	  > $(SKEW_OUT)/late_gate.log 2>&1; \
	  status=$$?; grep "^FAIL" $(SKEW_OUT)/late_gate.log; \
	  [ $$status -ne 0 ] && grep -q "^FAIL  branch u_counters.u_answer_gate.u_icg is +" $(SKEW_OUT)/late_gate.log
	@echo "skew check caught the late clock gate"

clean:
	rm -rf build/*
