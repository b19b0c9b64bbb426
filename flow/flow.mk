# dmu flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
export FLOW_BUILD
FLOW_THREADS = 8
FLOW_ORFS = $(abspath $(FLOW_BUILD))/orfs
FLOW_NETLIST = $(FLOW_ORFS)/results/asap7/dmu/base/1_2_yosys.v
FLOW_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(FLOW_THREADS) -exit

# Detailed routing takes up to 25 GB, so two must not run side by side on a
# 47 GB machine. Every stage that routes runs on ROUTE_THREADS under one
# lock file, which the sub-makes of the revisions and of the faster grade
# inherit, so that builds started side by side take turns there.
ROUTE_THREADS = 12
ROUTE_LOCK ?= $(dir $(abspath $(FLOW_BUILD)))route.lock
export ROUTE_LOCK
FLOW_ROUTE_OPENROAD = flock $(ROUTE_LOCK) env $(subst -threads $(FLOW_THREADS),-threads $(ROUTE_THREADS),$(FLOW_OPENROAD))

# constraints that the stages read, with the files they source
FLOW_SDC = constraints/dmu_flow.sdc constraints/dmu_clocks.sdc constraints/dmu_ports.sdc

# DONT_USE_CELLS goes on the command line because the platform's config
# overwrites the design's value. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

.PHONY: synth floorplan pdn global_place place flow-ci outline check-floorplan-faults flow-adopt FORCE

synth: $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/modules.txt
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
global_place: $(FLOW_BUILD)/global_place.odb
place: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/reports/place.png

# A stage reruns when the contents of its inputs change, not their dates.
# FLOW_INPUTS_stage lists the files that the stage reads, and
# FLOW_SETTINGS_stage any settings that its recipe passes. The stage's
# output depends on its digest file, whose recipe runs every time but
# rewrites the file only when the digest differs.
#
# The digest recipe runs under make -n too, so a dry run lists only the
# stages whose own inputs changed, and records the change. The stages after
# them are judged by content once they have run.
FLOW_STAGES = synth modules floorplan pdn global_place place picture

# Name the build folder's files relative to it, so that a copy of the
# folder keeps its digests.
flow_hashes = (sha256sum $(FLOW_INPUTS_$(1)) | sed 's|  $(FLOW_BUILD)/|  |'$(if $(FLOW_SETTINGS_$(1)),; echo 'settings  $(FLOW_SETTINGS_$(1))'))

define flow_digest
	+@mkdir -p $(FLOW_BUILD)/logs; $(call flow_hashes,$(basename $(notdir $@))) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(notdir $@)) changed"; fi
endef

# Run one stage script, keep its log and fail with the script. A third
# argument runs it as a routing stage.
define flow_stage
	$(if $(3),$(FLOW_ROUTE_OPENROAD),$(FLOW_OPENROAD)) $(1) 2>&1 | tee $(FLOW_BUILD)/logs/$(2).log; exit $${PIPESTATUS[0]}
endef

# Record the current inputs of every stage without running any, as make -t
# does for dates. Use it only on a build folder whose outputs are known to
# come from the checked-out files, for example one built before the stages
# kept digests. The digests are dated at the epoch, so that the outputs stay
# newer than them.
flow-adopt:
	@mkdir -p $(FLOW_BUILD)
	@$(foreach stage,$(FLOW_STAGES), \
	  if ls $(FLOW_INPUTS_$(stage)) > /dev/null 2>&1; then \
	    $(call flow_hashes,$(stage)) > $(FLOW_BUILD)/$(stage).inputs; \
	    touch -d @0 $(FLOW_BUILD)/$(stage).inputs; \
	    echo "recorded the inputs of $(stage)"; \
	  else \
	    echo "inputs of $(stage) are missing, so it keeps no digest"; \
	  fi;)

# synthesis
FLOW_INPUTS_synth = design.json $(FLOW_RTL) flow/config.mk constraints/dmu_func.sdc
FLOW_SETTINGS_synth = DONT_USE_CELLS=$(FLOW_DONT_USE)

$(FLOW_BUILD)/synth.inputs: FORCE
	$(flow_digest)

# ORFS is started through a variable rather than by $(MAKE) in the recipe,
# so that make -n prints it. Otherwise make -n would run ORFS as a dry run
# and overwrite the synthesis log with its listing.
FLOW_ORFS_MAKE = $(MAKE) -C $(FLOW_HOME)

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.inputs
	rm -rf $(FLOW_ORFS)
	$(FLOW_ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) \
	  WORK_HOME=$(FLOW_ORFS) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  $(FLOW_NETLIST) > $(FLOW_BUILD)/logs/synth.log 2>&1 || (tail -30 $(FLOW_BUILD)/logs/synth.log; exit 1)
	cp $(FLOW_NETLIST) $@

# RTL instance paths, which the stages use to find a module's cells
FLOW_INPUTS_modules = design.json $(FLOW_RTL) scripts/list_modules.py

$(FLOW_BUILD)/modules.inputs: FORCE
	$(flow_digest)

$(FLOW_BUILD)/modules.txt: $(FLOW_BUILD)/modules.inputs
	FLOW_HOME=$(FLOW_HOME) python3 scripts/list_modules.py $@

# Size the outline from the synthesized area. Run once, then commit
# flow/outline.tcl, which stays fixed from RTL freeze on.
outline: $(FLOW_BUILD)/synth.v
	$(FLOW_OPENROAD) scripts/size_outline.tcl 2>&1 | tee $(FLOW_BUILD)/logs/outline.log; exit $${PIPESTATUS[0]}

# floorplan
FLOW_INPUTS_floorplan = $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/modules.txt flow/common.tcl flow/floorplan.tcl \
  flow/outline.tcl flow/scan.tcl flow/macros.tcl flow/pins.tcl flow/taps.tcl $(FLOW_SDC)

$(FLOW_BUILD)/floorplan.inputs: $(filter $(FLOW_BUILD)/%,$(FLOW_INPUTS_floorplan)) FORCE
	$(flow_digest)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	$(call flow_stage,flow/floorplan.tcl,floorplan)

# power grid
FLOW_INPUTS_pdn = $(FLOW_BUILD)/floorplan.odb flow/common.tcl flow/pdn.tcl $(FLOW_SDC)

$(FLOW_BUILD)/pdn.inputs: $(filter $(FLOW_BUILD)/%,$(FLOW_INPUTS_pdn)) FORCE
	$(flow_digest)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.inputs
	$(call flow_stage,flow/pdn.tcl,pdn)

# global placement, scan chains and spares
FLOW_INPUTS_global_place = $(FLOW_BUILD)/pdn.odb $(FLOW_BUILD)/modules.txt flow/common.tcl \
  flow/global_place.tcl flow/scan.tcl flow/spares.tcl $(FLOW_SDC)

$(FLOW_BUILD)/global_place.inputs: $(filter $(FLOW_BUILD)/%,$(FLOW_INPUTS_global_place)) FORCE
	$(flow_digest)

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/global_place.inputs
	$(call flow_stage,flow/global_place.tcl,global_place)

# repair and detailed placement
FLOW_INPUTS_place = $(FLOW_BUILD)/global_place.odb $(FLOW_BUILD)/modules.txt flow/common.tcl \
  flow/place.tcl $(FLOW_SDC)

$(FLOW_BUILD)/place.inputs: $(filter $(FLOW_BUILD)/%,$(FLOW_INPUTS_place)) FORCE
	$(flow_digest)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.inputs
	$(call flow_stage,flow/place.tcl,place)

# layout picture of the placed design
FLOW_INPUTS_picture = $(FLOW_BUILD)/place.odb flow/common.tcl flow/picture.tcl

$(FLOW_BUILD)/picture.inputs: $(filter $(FLOW_BUILD)/%,$(FLOW_INPUTS_picture)) FORCE
	$(flow_digest)

$(FLOW_BUILD)/reports/place.png: $(FLOW_BUILD)/picture.inputs
	$(FLOW_OPENROAD) flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1

# CI stops after global placement. It fails on an unconstrained endpoint, a
# constraint that matches nothing in any mode, an illegal macro or a supply
# pin off its rail, and on the floorplan and scan targets.
flow-ci: $(FLOW_BUILD)/global_place.odb
	for sdc in constraints/dmu_flow.sdc constraints/dmu_func.sdc constraints/dmu_scan_shift.sdc; do \
	  CHECK_SDC=$$sdc $(FLOW_OPENROAD) flow/ci_checks.tcl > $(FLOW_BUILD)/logs/ci_$$(basename $$sdc .sdc).log 2>&1; \
	  status=$$?; grep -E "^(checking|FAIL|all checks|[0-9]+ (check|macros))" $(FLOW_BUILD)/logs/ci_$$(basename $$sdc .sdc).log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/global_place.odb

# The floorplan check must fail on a database with known faults.
check-floorplan-faults: $(FLOW_BUILD)/place.odb
	$(FLOW_OPENROAD) tests/cases/floorplan_faults.tcl > $(FLOW_BUILD)/logs/floorplan_faults.log 2>&1
	python3 scripts/check_floorplan.py build/flow-cases/floorplan_faults.def > $(FLOW_BUILD)/logs/floorplan_faults_check.log; \
	  status=$$?; grep -v "^ok" $(FLOW_BUILD)/logs/floorplan_faults_check.log; \
	  [ $$status -ne 0 ] && grep -q "^FAIL  pair .* R0, .* R0" $(FLOW_BUILD)/logs/floorplan_faults_check.log \
	  && grep -q "^FAIL  south pin order breaks" $(FLOW_BUILD)/logs/floorplan_faults_check.log
	@echo "floorplan check caught both faults"
