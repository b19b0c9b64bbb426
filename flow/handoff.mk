# dmu hand-off views

FLOW_BUILD ?= build/flow
HANDOFF_DB ?= $(FLOW_BUILD)/final.odb
HANDOFF_GDS ?= $(FLOW_BUILD)/final.gds
HANDOFF_OUT ?= build/handoff
HANDOFF_FAULTS ?= build/handoff-faults
HANDOFF_THREADS = 4
HANDOFF_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_MODES = func scan_shift
HANDOFF_CORNERS = slow fast
HANDOFF_VIEWS = dmu.gds dmu.v dmu.lef dmu.spef $(HANDOFF_MODES:%=dmu_%.sdc) $(HANDOFF_CORNERS:%=dmu_%.lib)
HANDOFF_FILES = $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_VIEWS))
HANDOFF_SCRIPTS = flow/handoff.tcl flow/common.tcl

.PHONY: handoff handoff-faults

# Build one view per session, so that every timing model sees one corner
# alone, and keep to the fixed thread count.
.NOTPARALLEL: handoff handoff-faults

handoff: $(HANDOFF_FILES)
	@$(call handoff_check,$(HANDOFF_OUT))

# Write the target with one openroad session, its log beside the views.
# A session that writes nothing still fails here.
define handoff_session
	@mkdir -p $(HANDOFF_OUT)/logs
	@echo "handoff: writing $@ from $(HANDOFF_DB)"
	@start=$$SECONDS; \
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUT=$(HANDOFF_OUT) $(1) \
	  > $(HANDOFF_OUT)/logs/$(notdir $@).log 2>&1 \
	  || { tail -20 $(HANDOFF_OUT)/logs/$(notdir $@).log; rm -f $@; exit 1; }; \
	[ -s $@ ] || { echo "handoff: $@ was not written"; tail -5 $(HANDOFF_OUT)/logs/$(notdir $@).log; exit 1; }; \
	echo "handoff: wrote $@ in $$((SECONDS - start)) s"
endef

# GDS as streamed by the flow
$(HANDOFF_OUT)/dmu.gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_OUT)
	cp $< $@

# netlist without taps, fillers and decaps
$(HANDOFF_OUT)/dmu.v: $(HANDOFF_DB) scripts/write_netlist.tcl
	$(call handoff_session,NETLIST_DB=$(HANDOFF_DB) NETLIST_OUT=$@ $(HANDOFF_OPENROAD) scripts/write_netlist.tcl)

$(HANDOFF_OUT)/dmu.lef: $(HANDOFF_DB) $(HANDOFF_SCRIPTS)
	$(call handoff_session,HANDOFF_VIEW=abstract $(HANDOFF_OPENROAD) flow/handoff.tcl)

$(HANDOFF_OUT)/dmu.spef: $(HANDOFF_DB) $(HANDOFF_SCRIPTS)
	$(call handoff_session,HANDOFF_VIEW=parasitics $(HANDOFF_OPENROAD) flow/handoff.tcl)

# each mode's constraints, resolved on the built tree
$(HANDOFF_OUT)/dmu_%.sdc: $(HANDOFF_DB) $(HANDOFF_OUT)/dmu.spef $(HANDOFF_SCRIPTS) flow/corners.tcl $(wildcard constraints/*.sdc)
	$(call handoff_session,HANDOFF_VIEW=constraints HANDOFF_MODE=$* $(HANDOFF_OPENROAD) flow/handoff.tcl)

# functional timing model of one corner
$(HANDOFF_OUT)/dmu_%.lib: $(HANDOFF_DB) $(HANDOFF_OUT)/dmu.spef $(HANDOFF_SCRIPTS) constraints/views/dmu_views.sdc $(wildcard constraints/*.sdc)
	$(call handoff_session,HANDOFF_VIEW=timing HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff.tcl)

# Read the views of a folder back, one session for the views and one for
# each mode's constraints, and fail if any check failed.
define handoff_check
	failed=0; \
	for check in views $(HANDOFF_MODES); do \
	  echo "handoff: checking $(1), $$check"; \
	  log=$(1)/logs/check_$$check.log; \
	  HANDOFF_OUT=$(1) HANDOFF_CHECK=$$check $(HANDOFF_OPENROAD) flow/handoff_check.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^(ok|FAIL|[0-9]+ hand-off|hand-off)" $$log; \
	  if [ $$status -ne 0 ]; then \
	    failed=1; \
	    grep -q "^FAIL" $$log || tail -5 $$log; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
endef

# The check must fail on a copy of the views with a truncated GDS, LEF and
# SPEF, a fast model that is the slow one renamed, an empty SDC and a
# missing one.
handoff-faults: $(HANDOFF_FILES)
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)/logs
	cp $(HANDOFF_FILES) $(HANDOFF_FAULTS)/
	for view in dmu.gds dmu.lef dmu.spef; do \
	  head -c $$(( $$(stat -c %s $(HANDOFF_OUT)/$$view) / 2 )) $(HANDOFF_OUT)/$$view > $(HANDOFF_FAULTS)/$$view; \
	done
	sed 's/dmu_slow/dmu_fast/' $(HANDOFF_OUT)/dmu_slow.lib > $(HANDOFF_FAULTS)/dmu_fast.lib
	: > $(HANDOFF_FAULTS)/dmu_scan_shift.sdc
	rm $(HANDOFF_FAULTS)/dmu_func.sdc
	@! ( $(call handoff_check,$(HANDOFF_FAULTS)) )
	grep -q "^FAIL  dmu.gds does not end" $(HANDOFF_FAULTS)/logs/check_views.log
	grep -q "^FAIL  dmu.lef: .*discarded due to errors" $(HANDOFF_FAULTS)/logs/check_views.log
	grep -q "^FAIL  dmu.spef: .*syntax error" $(HANDOFF_FAULTS)/logs/check_views.log
	grep -q "^FAIL  dmu_fast.lib: .* not faster" $(HANDOFF_FAULTS)/logs/check_views.log
	grep -q "^FAIL  dmu_func.sdc is missing" $(HANDOFF_FAULTS)/logs/check_func.log
	grep -q "^FAIL  dmu_scan_shift.sdc is empty" $(HANDOFF_FAULTS)/logs/check_scan_shift.log
	@echo "handoff check caught all six faults"
