# dmu hand-off views, base and revisions

FLOW_BUILD ?= build/flow
ECO_BUILD ?= build/eco
HANDOFF_OUT ?= build/handoff
HANDOFF_FAULTS ?= build/handoff-faults
HANDOFF_BASE = dmu
HANDOFF_REVISIONS = dmu_overrun dmu_coalesce dmu_mask_guard
HANDOFF_LEVELS ?= $(HANDOFF_BASE) $(HANDOFF_REVISIONS)
HANDOFF_THREADS = 4
HANDOFF_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_MODES = func scan_shift
HANDOFF_CORNERS = slow fast
HANDOFF_SCRIPTS = flow/handoff.tcl flow/common.tcl
HANDOFF_PIN_FAULT = tests/cases/handoff_pins_swapped.pins

# Routed database and GDS of a level, without their extension. The base
# comes from the flow, each revision from its ECO stage, and a level built
# elsewhere names its own in HANDOFF_SOURCE_level.
handoff_source = $(if $(filter $(HANDOFF_BASE),$(1)),$(FLOW_BUILD)/final,$(or $(HANDOFF_SOURCE_$(1)),$(ECO_BUILD)/$(1)/flow/final))

# Sign-off folder of a level, as make signoff leaves it
HANDOFF_SIGNOFF ?= build/signoff-runs/signoff
handoff_signoff = $(if $(filter $(HANDOFF_BASE),$(1)),$(HANDOFF_SIGNOFF),$(ECO_BUILD)/$(1)/build/signoff-runs/signoff)

# Views of a level, in the order in which they are written
handoff_views = $(1).odb $(1).gds $(1).pins $(1).lef $(1).v $(1).spef \
  $(handoff_mode_corners:%=$(1)_%.sdc) $(HANDOFF_CORNERS:%=$(1)_%.lib)
handoff_mode_corners = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%))
handoff_files = $(addprefix $(HANDOFF_OUT)/$(1)/,$(call handoff_views,$(1)))

.PHONY: handoff handoff-sources handoff-levels handoff-faults handoff-views-faults \
  handoff-pins-fault handoff-always $(HANDOFF_BASE:%=handoff-%) $(HANDOFF_REVISIONS:%=handoff-%)

# Build one view per session, so that every timing model and every SDC
# sees one corner alone, and keep to the fixed thread count.
.NOTPARALLEL: handoff handoff-levels handoff-faults handoff-views-faults handoff-pins-fault \
  $(HANDOFF_BASE:%=handoff-%) $(HANDOFF_REVISIONS:%=handoff-%)

handoff: handoff-sources $(HANDOFF_LEVELS:%=handoff-%) handoff-levels

# Fail at once on a level whose routed database or GDS is missing.
define handoff_need
missing=""; \
for file in $(1); do [ -s $$file ] || missing="$$missing $$file"; done; \
if [ -n "$$missing" ]; then \
  echo "handoff: a level has no routed database or GDS, missing:$$missing"; \
  echo "handoff: build each revision with its ECO stage first, or give HANDOFF_LEVELS"; \
  exit 1; \
fi
endef

handoff-sources:
	@$(call handoff_need,$(foreach level,$(HANDOFF_LEVELS),$(call handoff_source,$(level)).odb $(call handoff_source,$(level)).gds))

# Write the target with one openroad session on the level's copy of its
# database, the log beside the views. A session that writes nothing still
# fails here.
define handoff_session
	@mkdir -p $(@D)/logs
	@echo "handoff: writing $@"
	@start=$$SECONDS; \
	HANDOFF_DB=$(@D)/$(notdir $(@D)).odb HANDOFF_OUT=$(@D) HANDOFF_NAME=$(notdir $(@D)) $(1) \
	  > $(@D)/logs/$(notdir $@).log 2>&1 \
	  || { tail -20 $(@D)/logs/$(notdir $@).log; rm -f $@; exit 1; }; \
	[ -s $@ ] || { echo "handoff: $@ was not written"; tail -5 $(@D)/logs/$(notdir $@).log; exit 1; }; \
	echo "handoff: wrote $@ in $$((SECONDS - start)) s"
endef

# Copy a routed file when its content differs from the copy's. The recipe
# runs every time, but the copy's date moves only with its content, so the
# views follow the database without asking the flow to rebuild it.
define handoff_copy
	@$(call handoff_need,$(1))
	@mkdir -p $(@D)
	@if cmp -s $(1) $@; then \
	  echo "handoff: $@ is up to date with $(1)"; \
	else \
	  cp $(1) $@.new && mv $@.new $@ && echo "handoff: copied $(1) to $@"; \
	fi
endef

# Read the views of a level's folder back, one session for the views and
# one for each mode's constraints at each corner, and fail if any check
# failed. $(2) is the level's sign-off folder, whose constraints as read
# name the reference registers that each SDC must name.
define handoff_check
	failed=0; \
	for check in views $(handoff_mode_corners); do \
	  echo "handoff: checking $(1), $$check"; \
	  mkdir -p $(1)/logs; \
	  log=$(1)/logs/check_$$check.log; \
	  HANDOFF_OUT=$(1) HANDOFF_NAME=$(notdir $(1)) HANDOFF_CHECK=$$check HANDOFF_SIGNOFF=$(2) \
	    $(HANDOFF_OPENROAD) flow/handoff_check.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^(ok|FAIL|[0-9]+ hand-off|hand-off)" $$log; \
	  if [ $$status -ne 0 ]; then \
	    failed=1; \
	    grep -q "^FAIL" $$log || tail -5 $$log; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
endef

# Compare the pins of each given level folder with the base's: the LEF
# pins by name, direction, layer and shape, and the pin order.
define handoff_compare
	mkdir -p $(2); \
	echo "handoff: comparing pins of $(1) with $(HANDOFF_OUT)/$(HANDOFF_BASE)"; \
	HANDOFF_OUT=$(HANDOFF_OUT)/$(HANDOFF_BASE) HANDOFF_NAME=$(HANDOFF_BASE) HANDOFF_CHECK=levels \
	  HANDOFF_COMPARE="$(1)" $(HANDOFF_OPENROAD) flow/handoff_check.tcl > $(2)/check_levels.log 2>&1; \
	status=$$?; \
	grep -E "^(ok|FAIL|[0-9]+ hand-off|hand-off)" $(2)/check_levels.log; \
	if [ $$status -ne 0 ]; then grep -q "^FAIL" $(2)/check_levels.log || tail -5 $(2)/check_levels.log; fi; \
	[ $$status -eq 0 ]
endef

# Rules of one level: its copies, its views and its target.
define handoff_level
handoff-$(1): $(call handoff_files,$(1))
	@$$(call handoff_check,$(HANDOFF_OUT)/$(1),$(abspath $(call handoff_signoff,$(1))))

$(HANDOFF_OUT)/$(1)/$(1).odb: handoff-always
	$$(call handoff_copy,$(call handoff_source,$(1)).odb)

$(HANDOFF_OUT)/$(1)/$(1).gds: handoff-always
	$$(call handoff_copy,$(call handoff_source,$(1)).gds)

# pin order along each edge
$(HANDOFF_OUT)/$(1)/$(1).pins: $(HANDOFF_OUT)/$(1)/$(1).odb flow/handoff.tcl
	$$(call handoff_session,HANDOFF_VIEW=pins $(HANDOFF_OPENROAD) flow/handoff.tcl)

$(HANDOFF_OUT)/$(1)/$(1).lef: $(HANDOFF_OUT)/$(1)/$(1).odb flow/handoff.tcl
	$$(call handoff_session,HANDOFF_VIEW=abstract $(HANDOFF_OPENROAD) flow/handoff.tcl)

# netlist without taps, fillers and decaps
$(HANDOFF_OUT)/$(1)/$(1).v: $(HANDOFF_OUT)/$(1)/$(1).odb scripts/write_netlist.tcl
	$$(call handoff_session,NETLIST_DB=$(HANDOFF_OUT)/$(1)/$(1).odb NETLIST_OUT=$$@ $(HANDOFF_OPENROAD) scripts/write_netlist.tcl)

$(HANDOFF_OUT)/$(1)/$(1).spef: $(HANDOFF_OUT)/$(1)/$(1).odb $(HANDOFF_SCRIPTS)
	$$(call handoff_session,HANDOFF_VIEW=parasitics $(HANDOFF_OPENROAD) flow/handoff.tcl)

# each mode's constraints at one corner, resolved on the built tree
$(HANDOFF_OUT)/$(1)/$(1)_%.sdc: $(HANDOFF_OUT)/$(1)/$(1).odb $(HANDOFF_OUT)/$(1)/$(1).spef $(HANDOFF_SCRIPTS) $(wildcard constraints/*.sdc)
	$$(call handoff_session,HANDOFF_VIEW=constraints HANDOFF_MODE_CORNER=$$* $(HANDOFF_OPENROAD) flow/handoff.tcl)

# functional timing model of one corner
$(HANDOFF_OUT)/$(1)/$(1)_%.lib: $(HANDOFF_OUT)/$(1)/$(1).odb $(HANDOFF_OUT)/$(1)/$(1).spef $(HANDOFF_SCRIPTS) constraints/views/dmu_views.sdc $(wildcard constraints/*.sdc)
	$$(call handoff_session,HANDOFF_VIEW=timing HANDOFF_CORNER=$$* $(HANDOFF_OPENROAD) flow/handoff.tcl)
endef

$(foreach level,$(HANDOFF_BASE) $(HANDOFF_REVISIONS),$(eval $(call handoff_level,$(level))))

# Every level's pins against the base's. With the base alone, the base is
# compared with itself.
handoff-levels: $(foreach level,$(HANDOFF_BASE) $(HANDOFF_LEVELS),$(HANDOFF_OUT)/$(level)/$(level).lef $(HANDOFF_OUT)/$(level)/$(level).pins)
	@$(call handoff_compare,$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/$(level)),$(HANDOFF_OUT)/logs)

handoff-faults: handoff-views-faults handoff-pins-fault

# The check must fail on a copy of the base's views with a truncated GDS,
# LEF and SPEF, a fast model that is the slow one renamed, an empty SDC, a
# missing one, and one whose clk and aclk reference registers are swapped.
HANDOFF_FAULT_VIEWS = $(HANDOFF_FAULTS)/$(HANDOFF_BASE)
handoff-views-faults: $(call handoff_files,$(HANDOFF_BASE))
	rm -rf $(HANDOFF_FAULT_VIEWS)
	mkdir -p $(HANDOFF_FAULT_VIEWS)/logs
	cp $(filter-out %.odb,$^) $(HANDOFF_FAULT_VIEWS)/
	for view in dmu.gds dmu.lef dmu.spef; do \
	  head -c $$(( $$(stat -c %s $(HANDOFF_OUT)/dmu/$$view) / 2 )) $(HANDOFF_OUT)/dmu/$$view > $(HANDOFF_FAULT_VIEWS)/$$view; \
	done
	sed 's/dmu_slow/dmu_fast/' $(HANDOFF_OUT)/dmu/dmu_slow.lib > $(HANDOFF_FAULT_VIEWS)/dmu_fast.lib
	: > $(HANDOFF_FAULT_VIEWS)/dmu_scan_shift_fast.sdc
	rm $(HANDOFF_FAULT_VIEWS)/dmu_func_slow.sdc
	python3 -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
	  first, second = list(dict.fromkeys(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", text)))[:2]; \
	  open(path, "w").write(text.replace(first, "\0").replace(second, first).replace("\0", second))' \
	  $(HANDOFF_FAULT_VIEWS)/dmu_func_fast.sdc
	@! ( $(call handoff_check,$(HANDOFF_FAULT_VIEWS),$(abspath $(call handoff_signoff,$(HANDOFF_BASE)))) )
	grep -q "^FAIL  dmu.gds does not end" $(HANDOFF_FAULT_VIEWS)/logs/check_views.log
	grep -q "^FAIL  dmu.lef: .*discarded due to errors" $(HANDOFF_FAULT_VIEWS)/logs/check_views.log
	grep -q "^FAIL  dmu.spef: .*syntax error" $(HANDOFF_FAULT_VIEWS)/logs/check_views.log
	grep -q "^FAIL  dmu_fast.lib: .* not faster" $(HANDOFF_FAULT_VIEWS)/logs/check_views.log
	grep -q "^FAIL  dmu_func_slow.sdc is missing" $(HANDOFF_FAULT_VIEWS)/logs/check_func_slow.log
	grep -q "^FAIL  dmu_scan_shift_fast.sdc is empty" $(HANDOFF_FAULT_VIEWS)/logs/check_scan_shift_fast.log
	grep -q "^FAIL  dmu_func_fast.sdc: .* refer to other registers than sign-off" $(HANDOFF_FAULT_VIEWS)/logs/check_func_fast.log
	@echo "handoff check caught all seven faults"

# The pin comparison must fail on a level whose LEF is the base's but
# whose pin order has rd7_req_valid and rd7_req_ready swapped.
HANDOFF_FAULT_PINS = $(HANDOFF_FAULTS)/dmu_pins_swapped
handoff-pins-fault: $(HANDOFF_OUT)/dmu/dmu.lef $(HANDOFF_OUT)/dmu/dmu.pins $(HANDOFF_PIN_FAULT)
	rm -rf $(HANDOFF_FAULT_PINS)
	mkdir -p $(HANDOFF_FAULT_PINS)
	cp $(HANDOFF_OUT)/dmu/dmu.lef $(HANDOFF_FAULT_PINS)/dmu_pins_swapped.lef
	cp $(HANDOFF_PIN_FAULT) $(HANDOFF_FAULT_PINS)/dmu_pins_swapped.pins
	@! ( $(call handoff_compare,$(HANDOFF_FAULT_PINS),$(HANDOFF_FAULT_PINS)) )
	grep -q "^FAIL  dmu_pins_swapped.pins: south .* rd7_req_ready where dmu.pins has rd7_req_valid" $(HANDOFF_FAULT_PINS)/check_levels.log
	@echo "pin comparison caught the swapped pins"
