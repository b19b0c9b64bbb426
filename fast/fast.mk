# Faster grade dmu_fast: the function of dmu_mask_guard at 833 ps, a new
# implementation from synthesis to GDS in the base's outline and pins.
#
# The grade is built and judged inside a tree of its own: a copy of the
# dmu_mask_guard tree (the base RTL with the three revisions' patches, and
# the bench, cases and model as released), the base's flow scripts, and
# the files under fast/tree laid over them. Those files are the grade's
# own settings: its design JSON with 833 and 1666 ps clocks, its
# constraints, its synthesis settings and the stages whose choices differ
# from the base's. The stages run from the tree's root with the base's
# make rules, so a script that the released levels read is never edited
# for the grade. The layout is built in the tree's build/flow.

FAST_TREE ?= build/fast
FAST_OVERLAY ?= fast/tree
FAST_THREADS ?= 8
FAST_FLOW = build/flow
FAST_DB = $(FAST_TREE)/$(FAST_FLOW)
FAST_SCRIPTS = $(wildcard flow/*.tcl flow/*.mk scripts/*.py scripts/*.tcl scripts/*.sh tb/*.mk tb/*.v)
FAST_OVERLAY_FILES := $(shell find $(FAST_OVERLAY) -type f)
# cells that synthesis may not map to, on make's command line as in the
# base's rules
FAST_DONT_USE ?= $(FLOW_DONT_USE)
FAST_MAKE = $(MAKE) --no-print-directory -C $(FAST_TREE) -f flow/flow.mk -f flow/backend.mk SHELL=/bin/bash \
  FLOW_BUILD=$(FAST_FLOW) FLOW_THREADS=$(FAST_THREADS) FLOW_DONT_USE="$(FAST_DONT_USE)"

# Copy the tree without its build folder, and keep a file's date where its
# content did not change, so that make and the stages' digests see only
# real changes.
FAST_COPY = rsync -a --checksum --delete --exclude /.tree --exclude /build

.PHONY: fast-tree fast-synth fast-floorplan fast-global_place fast-place fast-cts fast-groute \
  fast-route fast-eco fast-finish fast-gds fast-early fast-ci fast-classes fast-signoff

$(FAST_TREE)/.tree: $(ECO_BUILD)/dmu_mask_guard/.patched $(FAST_SCRIPTS) $(FAST_OVERLAY_FILES) fast/fast.mk
	rm -rf $(FAST_TREE).new
	mkdir -p $(FAST_TREE).new
	rsync -a --exclude /.patched --exclude /build --exclude '/flow/*' $(ECO_BUILD)/dmu_mask_guard/ $(FAST_TREE).new/
	cp -a --parents $(FAST_SCRIPTS) $(FAST_TREE).new/
	cp -a $(FAST_OVERLAY)/. $(FAST_TREE).new/
	mkdir -p $(FAST_TREE)
	$(FAST_COPY) $(FAST_TREE).new/ $(FAST_TREE)/
	rm -rf $(FAST_TREE).new
	touch $@

fast-tree: $(FAST_TREE)/.tree

# stages, by the base's rules inside the tree
fast-synth fast-floorplan fast-global_place fast-place fast-cts fast-groute fast-route fast-eco fast-finish fast-gds: \
  fast-%: $(FAST_TREE)/.tree
	+$(FAST_MAKE) $*

# Worst slack by clock pair and port class, the apply loop and the
# endpoints under 0, at the slow corner on one stage's database. A placed
# database is timed on estimated wires with ideal clocks, a later one with
# its propagated tree, and a routed one on its SPEF. FAST_CLASSES_SDC
# names other constraints, by a path from the tree or an absolute one.
FAST_CLASSES_STAGE ?= place
FAST_CLASSES_SDC ?= constraints/dmu_func.sdc
fast-classes: $(FAST_TREE)/.tree
	cd $(FAST_TREE) && CLASSES_DB=$(FAST_FLOW)/$(FAST_CLASSES_STAGE).odb \
	  CLASSES_SPEF=$(if $(filter route eco final,$(FAST_CLASSES_STAGE)),$(FAST_FLOW)/$(FAST_CLASSES_STAGE).spef) \
	  CLASSES_TREE=$(if $(filter place global_place,$(FAST_CLASSES_STAGE)),0,1) CLASSES_SDC=$(FAST_CLASSES_SDC) CLASSES_MODULES=$(FAST_FLOW)/modules.txt \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit scripts/report_slack_classes.tcl \
	  2>&1 | tee $(FAST_FLOW)/reports/classes_$(FAST_CLASSES_STAGE).txt | grep -E "^(class|  |endpoints|apply|FAIL)"

# constraints and taps on the placed database
fast-early: fast-global_place
	cd $(FAST_TREE) && signoff run signoff/dmu_fast.toml --early $(FAST_FLOW)/global_place.odb

# CI: the grade's flow through global placement, its floorplan and scan
# check, and the early sign-off on the placed database
fast-ci: fast-global_place
	cd $(FAST_TREE) && python3 scripts/check_floorplan.py $(FAST_FLOW)/global_place.odb
	+$(MAKE) --no-print-directory fast-early

# Whole sign-off of the grade inside its tree, then the project's own
# checks on its layout, as for dmu: floorplan and scan, SLVT share, clock
# skew, the apply loop on the routed wires at SS, scan shift through every
# chain and four-state. Every part runs, and the target fails if any part
# failed. SIGNOFF_FLAGS=--record renews the tree's record, whose row
# runs/signoff.csv takes.
FAST_CHECKS = build/fast-checks
fast-signoff: fast-gds
	@failed=""; \
	(cd $(FAST_TREE) && signoff run signoff/dmu_fast.toml -j 8 $(SIGNOFF_FLAGS) \
	  --out build/signoff-runs/signoff) || failed="$$failed signoff"; \
	(cd $(FAST_TREE) && python3 scripts/check_floorplan.py $(FAST_FLOW)/final.odb) || failed="$$failed floorplan"; \
	python3 scripts/check_vt_share.py $(FAST_DB)/final.def || failed="$$failed vt_share"; \
	$(MAKE) --no-print-directory skew SKEW_DB=$(FAST_DB)/final.odb SKEW_SPEF=$(FAST_DB)/final.spef \
	  SKEW_OUT=$(FAST_CHECKS)/skew || failed="$$failed skew"; \
	$(MAKE) --no-print-directory apply-loop FLOW_BUILD=$(FAST_DB) APPLY_LOOP_DB=$(FAST_DB)/final.odb \
	  APPLY_LOOP_SPEF=$(FAST_DB)/final.spef APPLY_LOOP_SDC=$(FAST_TREE)/constraints/dmu_func.sdc \
	  || failed="$$failed apply_loop"; \
	$(MAKE) --no-print-directory scan-shift four-state NETLIST_DB=$(FAST_DB)/final.odb \
	  NETLIST_BUILD=$(FAST_CHECKS)/netlist || failed="$$failed netlist_sim"; \
	if [ -n "$$failed" ]; then echo "dmu_fast failed:$$failed"; exit 1; fi; \
	echo "dmu_fast: signoff command and own checks finished; see the verdict above"

# Hand-off views of the grade, written inside its tree, so that its own
# constraints resolve, into the folder that holds the released levels'
# views. make handoff then compares its pins with the base's.
HANDOFF_LEVELS += dmu_fast
HANDOFF_SOURCE_dmu_fast = $(FAST_DB)/final
.PHONY: handoff-dmu_fast
handoff-dmu_fast: $(FAST_TREE)/.tree
	+$(MAKE) --no-print-directory -C $(FAST_TREE) -f flow/handoff.mk SHELL=/bin/bash \
	  HANDOFF_BASE=dmu_fast HANDOFF_REVISIONS= HANDOFF_LEVELS=dmu_fast FLOW_BUILD=$(FAST_FLOW) \
	  HANDOFF_OUT=$(abspath $(HANDOFF_OUT)) handoff-dmu_fast
