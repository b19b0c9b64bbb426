# ECO revisions on the routed database

# Each revision starts from its parent's routed database: the base's for
# dmu_overrun, dmu_overrun's for dmu_coalesce. Its patch and repairs go
# through the ECO stage, then fill and GDS, in the revision's flow folder.
eco_layout = $(ECO_BUILD)/$(1)/flow
eco_layout_parent = $(if $(filter base,$(ECO_PARENT_$(1))),$(FLOW_BUILD),$(call eco_layout,$(ECO_PARENT_$(1))))
ECO_LAYOUT_SCRIPTS = flow/eco.tcl flow/finish.tcl

# Repair after the patch. Coalescing changes the apply window's loop and
# is repaired on estimated wires throughout.
eco_repair = $(or $(ECO_REPAIR_$(1)),eco/revision_repair.tcl)
ECO_REPAIR_dmu_coalesce = eco/coalesce_repair.tcl

.PHONY: $(foreach revision,$(ECO_REVISIONS),eco-layout-$(revision) eco-signoff-$(revision)) eco-share-fault

# Rewrite a digest file only when the digest of its inputs changed, as the
# base's stages do.
define eco_digest
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

define eco_layout_revision
FLOW_INPUTS_$(1)_eco = $(call eco_layout_parent,$(1))/final.odb $(call eco_layout_parent,$(1))/final.spef \
  $(call eco_patch_edits,$(1)) $(ECO_LAYOUT_SCRIPTS) $(call eco_repair,$(1)) $(FLOW_BACKEND_SHARED)

# resynthesized netlist, for the patch and for equivalence
$(call eco_layout,$(1))/synth.v: $(ECO_BUILD)/$(1)/.patched
	$(MAKE) -C $(ECO_BUILD)/$(1) -f $(CURDIR)/flow/flow.mk FLOW_BUILD=flow FLOW_THREADS=$(ECO_THREADS) synth

$(call eco_layout,$(1))/eco.inputs: $(call eco_layout_parent,$(1))/final.odb $(call eco_patch_edits,$(1)) FORCE
	$$(call eco_digest,$$(FLOW_INPUTS_$(1)_eco))

FLOW_INPUTS_$(1)_finish = $(call eco_layout,$(1))/eco.odb flow/finish.tcl $(FLOW_BACKEND_SHARED)

$(call eco_layout,$(1))/finish.inputs: $(call eco_layout,$(1))/eco.odb FORCE
	$$(call eco_digest,$$(FLOW_INPUTS_$(1)_finish))

$(call eco_layout,$(1))/eco.odb: $(call eco_layout,$(1))/eco.inputs
	mkdir -p $$(@D)/logs $$(@D)/reports
	ECO_INPUT=$(call eco_layout_parent,$(1))/final.odb ECO_OUTPUT=$$@ \
	  ECO_EDITS="$(call eco_patch_edits,$(1)) $(call eco_repair,$(1))" \
	  ECO_PARENT_SPEF=$(call eco_layout_parent,$(1))/final.spef ECO_REPORTS=$$(@D)/reports \
	  FLOW_BUILD=$$(@D) $(subst -threads $(FLOW_THREADS),-threads $(ROUTE_THREADS),$(FLOW_OPENROAD)) \
	  flow/eco.tcl 2>&1 | tee $$(@D)/logs/eco.log; exit $$$${PIPESTATUS[0]}

$(call eco_layout,$(1))/final.odb $(call eco_layout,$(1))/final.def &: $(call eco_layout,$(1))/finish.inputs
	FLOW_BUILD=$$(@D) $(FLOW_OPENROAD) flow/finish.tcl 2>&1 | tee $$(@D)/logs/finish.log; exit $$$${PIPESTATUS[0]}

$(call eco_layout,$(1))/final.gds: $(call eco_layout,$(1))/final.def $(FLOW_PLATFORM)/KLayout/asap7.lyt
	$(call flow_klayout_tech,$(call eco_layout,$(1)))
	$(call flow_gds,$(call eco_layout,$(1)))

eco-layout-$(1): $(call eco_layout,$(1))/final.gds

# Sign-off inside the patched copy, then the own checks on its layout
eco-signoff-$(1): $(call eco_layout,$(1))/final.gds $(call eco_layout,$(1))/synth.v
	@failed=""; \
	(cd $(ECO_BUILD)/$(1) && signoff run signoff/$(1).toml -j 8 -D flow=flow $(SIGNOFF_FLAGS) \
	  --out build/signoff-runs/signoff) || failed="$$$$failed signoff"; \
	python3 scripts/check_floorplan.py $(call eco_layout,$(1))/final.odb || failed="$$$$failed floorplan"; \
	python3 scripts/check_vt_share.py $(call eco_layout,$(1))/final.def || failed="$$$$failed vt_share"; \
	python3 scripts/check_eco_share.py $(FLOW_BUILD)/final.def $(call eco_layout,$(1))/final.def \
	  || failed="$$$$failed eco_share"; \
	$(MAKE) --no-print-directory skew SKEW_DB=$(call eco_layout,$(1))/final.odb \
	  SKEW_SPEF=$(call eco_layout,$(1))/final.spef SKEW_OUT=$(ECO_BUILD)/$(1)/skew || failed="$$$$failed skew"; \
	$(MAKE) --no-print-directory apply-loop APPLY_LOOP_DB=$(call eco_layout,$(1))/final.odb \
	  APPLY_LOOP_SPEF=$(call eco_layout,$(1))/final.spef || failed="$$$$failed apply_loop"; \
	$(MAKE) --no-print-directory scan-shift four-state NETLIST_DB=$(call eco_layout,$(1))/final.odb \
	  NETLIST_BUILD=$(ECO_BUILD)/$(1)/netlist || failed="$$$$failed netlist_sim"; \
	if [ -n "$$$$failed" ]; then echo "$(1) failed:$$$$failed"; exit 1; fi; \
	echo "$(1): signoff command and own checks finished; see the verdict above"
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_layout_revision,$(revision))))

# The share check must fail on one cell added and one moved among ten.
eco-share-fault:
	! python3 scripts/check_eco_share.py tests/cases/eco_share_base.def tests/cases/eco_share_revision.def
	@echo "share check caught the added and moved cells"
