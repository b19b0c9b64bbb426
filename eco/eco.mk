# ECO revisions, built as patched copies of the base tree

ECO_BUILD = build/eco
ECO_THREADS = 4
ECO_JOBS = 3

# revisions and the tree that each one's patches apply to
ECO_REVISIONS = dmu_overrun dmu_coalesce dmu_mask_guard
ECO_PARENT_dmu_overrun = base
ECO_PARENT_dmu_coalesce = dmu_overrun
ECO_PARENT_dmu_mask_guard = dmu_coalesce

# revisions made in metal alone, on placed spares, and their edits
ECO_METAL_REVISIONS = dmu_mask_guard
ECO_METAL_EDITS_dmu_mask_guard = eco/dmu_mask_guard/metal_edits.tcl

# what the bench, sign-off and synthesis read from the base
ECO_BASE_FILES = design.json doc/interface.rst flow/config.mk scripts/list_modules.py runs/signoff.csv \
  $(shell find rtl tb model tests/cases signoff constraints -type f -not -name '*.pyc')

# Copy a revision tree without its own build products, which a copy
# into an existing tree leaves in place.
ECO_COPY = rsync -a --delete --exclude /.patched --exclude /build --include /flow/config.mk --exclude '/flow/*'

.PHONY: $(foreach revision,$(ECO_REVISIONS),eco-tree-$(revision) eco-bench-$(revision) eco-ci-$(revision) eco-synth-$(revision) eco-early-$(revision)) eco-ci eco-early \
  eco-faults-dmu_overrun

# Copy the parent tree and apply the revision's patches in name order.
# A hunk that does not apply exactly stops the build. The tree is built
# beside the revision's folder and then synchronized into it, so that its
# synthesis and sign-off results survive a rebuild of the sources.
define eco_revision
$(ECO_BUILD)/$(1)/.patched: $(if $(filter base,$(ECO_PARENT_$(1))),$(ECO_BASE_FILES),$(ECO_BUILD)/$(ECO_PARENT_$(1))/.patched) \
  $(wildcard eco/$(1)/*.patch) eco/eco.mk
	rm -rf $(ECO_BUILD)/$(1).new
	mkdir -p $(ECO_BUILD)/$(1).new
	$(if $(filter base,$(ECO_PARENT_$(1))),cp -a --parents $(ECO_BASE_FILES) $(ECO_BUILD)/$(1).new/,$(ECO_COPY) $(ECO_BUILD)/$(ECO_PARENT_$(1))/ $(ECO_BUILD)/$(1).new/)
	for file in $(sort $(wildcard eco/$(1)/*.patch)); do \
	  echo "applying $$$$file to $(ECO_BUILD)/$(1)"; \
	  patch -d $(ECO_BUILD)/$(1).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$$$file || exit 1; \
	done
	mkdir -p $(ECO_BUILD)/$(1)
	$(ECO_COPY) --checksum $(ECO_BUILD)/$(1).new/ $(ECO_BUILD)/$(1)/
	rm -rf $(ECO_BUILD)/$(1).new
	touch $$@

eco-tree-$(1): $(ECO_BUILD)/$(1)/.patched

# Sign-off runs from inside the copy, on its own design.json. The lock
# check finds no locked limits beside the copy there, so it reports N/A.
eco-bench-$(1): $(ECO_BUILD)/$(1)/.patched
	cd $(ECO_BUILD)/$(1) && signoff run signoff/dmu.toml --only lock,design,bench,mutants,coverage \
	  -j $(ECO_JOBS) --out build/signoff-runs/bench

# design and bench checks alone, as CI runs them
eco-ci-$(1): $(ECO_BUILD)/$(1)/.patched
	cd $(ECO_BUILD)/$(1) && signoff run signoff/dmu.toml --only design,bench --out build/signoff-runs/ci

# synthesis with the base's settings, on the copy's RTL
eco-synth-$(1): $(ECO_BUILD)/$(1)/.patched
	$(MAKE) -C $(ECO_BUILD)/$(1) -f $(CURDIR)/flow/flow.mk FLOW_BUILD=flow FLOW_THREADS=$(ECO_THREADS) synth
	@echo "netlist: $(ECO_BUILD)/$(1)/flow/synth.v"

# constraints of the revision's own sign-off on its synthesized netlist
eco-early-$(1): eco-synth-$(1)
	cd $(ECO_BUILD)/$(1) && signoff run signoff/$(1).toml -D flow=flow --early flow/synth.v \
	  --out build/signoff-runs/early
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))

eco-ci: $(ECO_REVISIONS:%=eco-ci-%)
eco-early: $(ECO_REVISIONS:%=eco-early-%)

# The overrun run must fail on the base RTL and on a clear that wins over
# an overrun in the same clock. Each fault tree runs the bench alone.
ECO_FAULTS = $(ECO_BUILD)/dmu_overrun-faults

eco-faults-dmu_overrun: $(ECO_BUILD)/dmu_overrun/.patched
	rm -rf $(ECO_FAULTS)
	mkdir -p $(ECO_FAULTS)
	$(ECO_COPY) $(ECO_BUILD)/dmu_overrun/ $(ECO_FAULTS)/base_rtl/
	cp -a rtl/. $(ECO_FAULTS)/base_rtl/rtl/
	$(ECO_COPY) $(ECO_BUILD)/dmu_overrun/ $(ECO_FAULTS)/clear_wins/
	patch -d $(ECO_FAULTS)/clear_wins -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  -i tests/cases/overrun_clear_wins.diff
	for fault in base_rtl clear_wins; do \
	  echo "bench on fault $$fault"; \
	  (cd $(ECO_FAULTS)/$$fault && signoff run signoff/dmu.toml --only bench --out build/bench) \
	    > $(ECO_FAULTS)/$$fault.log 2>&1; \
	  grep -E "^ +fail run/" $(ECO_FAULTS)/$$fault.log; \
	  grep -q -E "^ +fail run/test=overrun:" $(ECO_FAULTS)/$$fault.log || exit 1; \
	done
	@echo "the overrun run failed on the base RTL and on the clear-wins fault"

# The coalescing cycles of the parity run must fail on the overrun RTL and
# on a window that joins records on their bank alone.
ECO_COALESCE_FAULTS = $(ECO_BUILD)/dmu_coalesce-faults

.PHONY: eco-faults-dmu_coalesce

eco-faults-dmu_coalesce: $(ECO_BUILD)/dmu_coalesce/.patched
	rm -rf $(ECO_COALESCE_FAULTS)
	mkdir -p $(ECO_COALESCE_FAULTS)
	$(ECO_COPY) $(ECO_BUILD)/dmu_coalesce/ $(ECO_COALESCE_FAULTS)/overrun_rtl/
	cp -a $(ECO_BUILD)/dmu_overrun/rtl/. $(ECO_COALESCE_FAULTS)/overrun_rtl/rtl/
	$(ECO_COPY) $(ECO_BUILD)/dmu_coalesce/ $(ECO_COALESCE_FAULTS)/bank_only/
	patch -d $(ECO_COALESCE_FAULTS)/bank_only -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  -i tests/cases/coalesce_bank_only.diff
	for fault in overrun_rtl bank_only; do \
	  echo "bench on fault $$fault"; \
	  (cd $(ECO_COALESCE_FAULTS)/$$fault && signoff run signoff/dmu.toml --only bench -j $(ECO_JOBS) \
	    --out build/bench) > $(ECO_COALESCE_FAULTS)/$$fault.log 2>&1; \
	  grep -E "^ +fail run/" $(ECO_COALESCE_FAULTS)/$$fault.log; \
	  grep -q -E "^ +fail run/test=parity:" $(ECO_COALESCE_FAULTS)/$$fault.log || exit 1; \
	done
	@echo "the parity run failed on the overrun RTL and on the bank-only join"

# The mask guard cases of the core reset run must fail on the coalescing
# RTL, which has no guard, and on a guard that leaves out cycle_start.
ECO_MASK_GUARD_FAULTS = $(ECO_BUILD)/dmu_mask_guard-faults

.PHONY: eco-faults-dmu_mask_guard

eco-faults-dmu_mask_guard: $(ECO_BUILD)/dmu_mask_guard/.patched
	rm -rf $(ECO_MASK_GUARD_FAULTS)
	mkdir -p $(ECO_MASK_GUARD_FAULTS)
	$(ECO_COPY) $(ECO_BUILD)/dmu_mask_guard/ $(ECO_MASK_GUARD_FAULTS)/coalesce_rtl/
	cp -a $(ECO_BUILD)/dmu_coalesce/rtl/. $(ECO_MASK_GUARD_FAULTS)/coalesce_rtl/rtl/
	$(ECO_COPY) $(ECO_BUILD)/dmu_mask_guard/ $(ECO_MASK_GUARD_FAULTS)/no_start/
	patch -d $(ECO_MASK_GUARD_FAULTS)/no_start -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  -i tests/cases/mask_guard_no_start.diff
	for fault in coalesce_rtl no_start; do \
	  echo "bench on fault $$fault"; \
	  (cd $(ECO_MASK_GUARD_FAULTS)/$$fault && signoff run signoff/dmu.toml --only bench -j $(ECO_JOBS) \
	    --out build/bench) > $(ECO_MASK_GUARD_FAULTS)/$$fault.log 2>&1; \
	  grep -E "^ +fail run/" $(ECO_MASK_GUARD_FAULTS)/$$fault.log; \
	  grep -q -E "^ +fail run/test=core_reset:" $(ECO_MASK_GUARD_FAULTS)/$$fault.log || exit 1; \
	done
	@echo "the core reset run failed on the coalescing RTL and on the guard without cycle_start"
