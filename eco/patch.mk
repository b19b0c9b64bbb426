# ECO netlist patches

ECO_PATCH_BUILD = build/eco-patch
ECO_PATCH_SCRIPT = scripts/eco_patch.py
ECO_PATCH_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -threads 1 -exit
ECO_PATCH_RUN = FLOW_HOME=$(FLOW_HOME) python3 $(ECO_PATCH_SCRIPT)
ECO_PATCH_CASE = tests/cases/eco_patch

# Each revision patches its parent: the base flow's netlist and database,
# or the parent revision's resynthesized netlist and routed database.
eco_patch_parent = $(if $(filter base,$(ECO_PARENT_$(1))),dmu,$(ECO_PARENT_$(1)))
eco_patch_synth = $(if $(filter dmu,$(1)),$(FLOW_BUILD)/synth.v,$(ECO_BUILD)/$(1)/flow/synth.v)
eco_patch_database = $(if $(filter dmu,$(1)),$(FLOW_BUILD)/final.odb,$(ECO_BUILD)/$(1)/flow/final.odb)
eco_patch_views = $(ECO_PATCH_BUILD)/views/$(1)

# The edit file that the ECO stage takes in ECO_EDITS
eco_patch_edits = $(ECO_PATCH_BUILD)/$(1)/edits.tcl

.PHONY: eco-patch-null eco-patch-fault $(ECO_REVISIONS:%=eco-patch-%)

# Write the netlist and DEF of a level's database.
define eco_patch_level_views
$(call eco_patch_views,$(1))/database.v: $(call eco_patch_database,$(1)) scripts/write_netlist.tcl
	mkdir -p $$(@D)
	NETLIST_DB=$$< NETLIST_OUT=$$@.new $(ECO_PATCH_OPENROAD) scripts/write_netlist.tcl \
	  > $$(@D)/netlist.log 2>&1 || (tail -20 $$(@D)/netlist.log; exit 1)
	mv $$@.new $$@

$(call eco_patch_views,$(1))/database.def: $(call eco_patch_database,$(1))
	mkdir -p $$(@D)
	printf 'read_db %s\nwrite_def %s\n' $$< $$@.new | $(ECO_PATCH_OPENROAD) \
	  > $$(@D)/def.log 2>&1 || (tail -20 $$(@D)/def.log; exit 1)
	mv $$@.new $$@
endef

$(foreach level,dmu $(ECO_REVISIONS),$(eval $(call eco_patch_level_views,$(level))))

# Write a revision's edits and the list of functional points it changed.
define eco_patch_revision
$(call eco_patch_edits,$(1)): $(call eco_patch_synth,$(call eco_patch_parent,$(1))) \
  $(call eco_patch_synth,$(1)) $(call eco_patch_views,$(call eco_patch_parent,$(1)))/database.v \
  $(call eco_patch_views,$(call eco_patch_parent,$(1)))/database.def $(ECO_PATCH_SCRIPT)
	mkdir -p $$(@D)
	$(ECO_PATCH_RUN) --revision $(1) \
	  --base-synth $(call eco_patch_synth,$(call eco_patch_parent,$(1))) \
	  --revision-synth $(call eco_patch_synth,$(1)) \
	  --netlist $(call eco_patch_views,$(call eco_patch_parent,$(1)))/database.v \
	  --def $(call eco_patch_views,$(call eco_patch_parent,$(1)))/database.def \
	  --out $$@.new --points $$(@D)/points.txt --work $$(@D) | tee $$(@D)/eco_patch.log; \
	  exit $$$${PIPESTATUS[0]}
	mv $$@.new $$@

eco-patch-$(1): $(call eco_patch_edits,$(1))
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_patch_revision,$(revision))))

# The base against itself must give an empty edit file.
eco-patch-null: $(FLOW_BUILD)/synth.v $(call eco_patch_views,dmu)/database.v $(call eco_patch_views,dmu)/database.def
	mkdir -p $(ECO_PATCH_BUILD)/null
	$(ECO_PATCH_RUN) --revision null --base-synth $(FLOW_BUILD)/synth.v --revision-synth $(FLOW_BUILD)/synth.v \
	  --netlist $(call eco_patch_views,dmu)/database.v --def $(call eco_patch_views,dmu)/database.def \
	  --out $(ECO_PATCH_BUILD)/null/edits.tcl --points $(ECO_PATCH_BUILD)/null/points.txt \
	  --work $(ECO_PATCH_BUILD)/null | tee $(ECO_PATCH_BUILD)/null/eco_patch.log; exit $${PIPESTATUS[0]}
	[ ! -s $(ECO_PATCH_BUILD)/null/edits.tcl ] || (echo "FAIL  the null patch has edits"; exit 1)
	@echo "null patch: empty edit file"

# The script must stop when a cone input of the revision is missing from
# the database.
eco-patch-fault:
	mkdir -p $(ECO_PATCH_BUILD)/fault
	rm -f $(ECO_PATCH_BUILD)/fault/edits.tcl
	$(ECO_PATCH_RUN) --revision fault --base-synth $(ECO_PATCH_CASE)_base.v \
	  --revision-synth $(ECO_PATCH_CASE)_revision.v --netlist $(ECO_PATCH_CASE)_database.v \
	  --def $(ECO_PATCH_CASE)_database.def --out $(ECO_PATCH_BUILD)/fault/edits.tcl \
	  --points $(ECO_PATCH_BUILD)/fault/points.txt --work $(ECO_PATCH_BUILD)/fault \
	  > $(ECO_PATCH_BUILD)/fault/eco_patch.log 2>&1; \
	  status=$$?; grep "^FAIL" $(ECO_PATCH_BUILD)/fault/eco_patch.log; \
	  [ $$status -ne 0 ] && [ ! -e $(ECO_PATCH_BUILD)/fault/edits.tcl ] \
	  && grep -q "^FAIL  cone input register ghost_q.* is missing from the database" $(ECO_PATCH_BUILD)/fault/eco_patch.log
	@echo "patch script stopped on the missing cone input"
