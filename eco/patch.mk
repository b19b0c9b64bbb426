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

$(foreach revision,$(filter-out $(ECO_METAL_REVISIONS),$(ECO_REVISIONS)),$(eval $(call eco_patch_revision,$(revision))))

# A metal-only revision's edits are written by hand. Apply them to the
# parent's database in a scratch session and prove the netlist against the
# revision's synthesis: no functional point may still differ.
eco_metal_proof = $(ECO_PATCH_BUILD)/$(1)/proof.txt

define eco_metal_proof_rule
$(call eco_metal_proof,$(1)): $(call eco_patch_synth,$(call eco_patch_parent,$(1))) $(call eco_patch_synth,$(1)) \
  $(call eco_patch_views,$(call eco_patch_parent,$(1)))/database.def $(call eco_patch_database,$(call eco_patch_parent,$(1))) \
  $(ECO_METAL_EDITS_$(1)) eco/metal_proof.tcl $(ECO_PATCH_SCRIPT)
	rm -f $$@
	mkdir -p $$(@D)
	ECO_INPUT=$(call eco_patch_database,$(call eco_patch_parent,$(1))) ECO_EDITS="$(ECO_METAL_EDITS_$(1))" \
	  ECO_REPORTS=$$(@D) ECO_NETLIST=$$(@D)/edited.v $(ECO_PATCH_OPENROAD) eco/metal_proof.tcl \
	  > $$(@D)/edit.log 2>&1 || (tail -20 $$(@D)/edit.log; exit 1)
	$(ECO_PATCH_RUN) --revision proof \
	  --base-synth $(call eco_patch_synth,$(call eco_patch_parent,$(1))) \
	  --revision-synth $(call eco_patch_synth,$(1)) \
	  --netlist $$(@D)/edited.v \
	  --def $(call eco_patch_views,$(call eco_patch_parent,$(1)))/database.def \
	  --out $$(@D)/remaining.tcl --points $$(@D)/remaining.txt --work $$(@D) | tee $$(@D)/proof.log; \
	  exit $$$${PIPESTATUS[0]}
	grep -q "^0 points differ from the database in function, 0 registers change clock" $$(@D)/proof.log \
	  || (echo "FAIL  the edits leave functional points of $(1) unmet:"; cat $$(@D)/remaining.txt; exit 1)
	[ ! -s $$(@D)/remaining.tcl ] || (echo "FAIL  the proof asks for edits"; exit 1)
	cp $$(@D)/proof.log $$@
	@echo "$(1): the edited database implements the revision's synthesis"

eco-proof-$(1): $(call eco_metal_proof,$(1))
endef

$(foreach revision,$(ECO_METAL_REVISIONS),$(eval $(call eco_metal_proof_rule,$(revision))))

# The proof must fail on edits whose guard ignores the sampled cycle_start,
# and the metal-only stage must stop on a moved spare before it routes.
ECO_METAL_FAULTS = $(ECO_PATCH_BUILD)/metal-faults

.PHONY: eco-metal-faults
eco-metal-faults: $(call eco_patch_synth,dmu_coalesce) $(call eco_patch_synth,dmu_mask_guard) \
  $(call eco_patch_views,dmu_coalesce)/database.def
	mkdir -p $(ECO_METAL_FAULTS)
	ECO_INPUT=$(call eco_patch_database,dmu_coalesce) \
	  ECO_EDITS="$(ECO_METAL_EDITS_dmu_mask_guard) tests/cases/mask_guard_no_start.tcl" \
	  ECO_REPORTS=$(ECO_METAL_FAULTS) ECO_NETLIST=$(ECO_METAL_FAULTS)/edited.v $(ECO_PATCH_OPENROAD) eco/metal_proof.tcl \
	  > $(ECO_METAL_FAULTS)/edit.log 2>&1
	$(ECO_PATCH_RUN) --revision proof --base-synth $(call eco_patch_synth,dmu_coalesce) \
	  --revision-synth $(call eco_patch_synth,dmu_mask_guard) --netlist $(ECO_METAL_FAULTS)/edited.v \
	  --def $(call eco_patch_views,dmu_coalesce)/database.def --out $(ECO_METAL_FAULTS)/remaining.tcl \
	  --points $(ECO_METAL_FAULTS)/remaining.txt --work $(ECO_METAL_FAULTS) > $(ECO_METAL_FAULTS)/proof.log 2>&1
	grep "points differ" $(ECO_METAL_FAULTS)/proof.log
	! grep -q "^0 points differ from the database in function" $(ECO_METAL_FAULTS)/proof.log
	grep -q "register u_counters.source_mask" $(ECO_METAL_FAULTS)/remaining.txt
	ECO_INPUT=$(call eco_patch_database,dmu_coalesce) ECO_OUTPUT=$(ECO_METAL_FAULTS)/moved.odb \
	  ECO_EDITS="$(ECO_METAL_EDITS_dmu_mask_guard) tests/cases/metal_moved_spare.tcl" \
	  ECO_PARENT_SPEF=$(call eco_layout,dmu_coalesce)/final.spef ECO_REPORTS=$(ECO_METAL_FAULTS) \
	  FLOW_BUILD=$(ECO_METAL_FAULTS) $(ECO_PATCH_OPENROAD) eco/metal_eco.tcl > $(ECO_METAL_FAULTS)/moved.log 2>&1; \
	  status=$$?; grep "^FAIL" $(ECO_METAL_FAULTS)/moved.log; \
	  [ $$status -ne 0 ] && [ ! -e $(ECO_METAL_FAULTS)/moved.odb ] \
	  && grep -q "^FAIL  instance spare_regs_29 changed" $(ECO_METAL_FAULTS)/moved.log
	@echo "the proof failed on the guard without cycle_start, and the metal-only stage stopped on the moved spare"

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
