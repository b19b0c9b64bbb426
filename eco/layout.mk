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
# base's stages do. The recipe runs under make -n too.
define eco_digest
	+@mkdir -p $(@D); sha256sum $(1) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

# One ECO round: patch and repair the database in $(2) into the folder $(1),
# then fill. $(3) names its digests, $(4) is the patch and $(5) the repair.
define eco_round
FLOW_INPUTS_$(3)_eco = $(2)/final.odb $(2)/final.spef $(4) $(ECO_LAYOUT_SCRIPTS) $(5) $(FLOW_BACKEND_SHARED)

$(1)/eco.inputs: $(2)/final.odb $(4) FORCE
	$$(call eco_digest,$$(FLOW_INPUTS_$(3)_eco))

$(1)/eco.odb: $(1)/eco.inputs
	mkdir -p $$(@D)/logs $$(@D)/reports
	ECO_INPUT=$(2)/final.odb ECO_OUTPUT=$$@ ECO_EDITS="$(strip $(4) $(5))" \
	  ECO_PARENT_SPEF=$(2)/final.spef ECO_REPORTS=$$(@D)/reports \
	  FLOW_BUILD=$$(@D) $(FLOW_ROUTE_OPENROAD) \
	  flow/eco.tcl 2>&1 | tee $$(@D)/logs/eco.log; exit $$$${PIPESTATUS[0]}

$(call eco_finish,$(1),$(3))
endef

# Fill and extraction after an ECO round in the folder $(1). Fill that a
# metal-only round kept leaves no gap, so nothing is added there.
define eco_finish
FLOW_INPUTS_$(2)_finish = $(1)/eco.odb flow/finish.tcl $(FLOW_BACKEND_SHARED)

$(1)/finish.inputs: $(1)/eco.odb FORCE
	$$(call eco_digest,$$(FLOW_INPUTS_$(2)_finish))

$(1)/final.odb $(1)/final.def $(1)/final.spef &: $(1)/finish.inputs
	FLOW_BUILD=$$(@D) $(FLOW_OPENROAD) flow/finish.tcl 2>&1 | tee $$(@D)/logs/finish.log; exit $$$${PIPESTATUS[0]}
endef

# A metal-only round: the edits in $(4) rewire placed spares in the
# database in $(2), proved first against the revision's synthesis, and
# only the changed nets are routed again.
define eco_metal_round
FLOW_INPUTS_$(3)_eco = $(2)/final.odb $(2)/final.spef $(4) eco/metal_eco.tcl $(FLOW_BACKEND_SHARED)

$(1)/eco.inputs: $(2)/final.odb $(4) FORCE
	$$(call eco_digest,$$(FLOW_INPUTS_$(3)_eco))

$(1)/eco.odb: $(1)/eco.inputs | $(call eco_metal_proof,$(3))
	mkdir -p $$(@D)/logs $$(@D)/reports
	ECO_INPUT=$(2)/final.odb ECO_OUTPUT=$$@ ECO_EDITS="$(4)" \
	  ECO_PARENT_SPEF=$(2)/final.spef ECO_REPORTS=$$(@D)/reports \
	  FLOW_BUILD=$$(@D) $(FLOW_ROUTE_OPENROAD) \
	  eco/metal_eco.tcl 2>&1 | tee $$(@D)/logs/eco.log; exit $$$${PIPESTATUS[0]}

$(call eco_finish,$(1),$(3))
endef

# A revision whose first round leaves setup misses on its own extraction
# gets a second round that repairs on those wires.
ECO_SECOND_ROUND = dmu_coalesce
eco_first = $(if $(filter $(1),$(ECO_SECOND_ROUND)),$(call eco_layout,$(1))/first,$(call eco_layout,$(1)))

define eco_layout_revision
# resynthesized netlist, for the patch and for equivalence
$(call eco_layout,$(1))/synth.v: $(ECO_BUILD)/$(1)/.patched
	$(MAKE) -C $(ECO_BUILD)/$(1) -f $(CURDIR)/flow/flow.mk FLOW_BUILD=flow FLOW_THREADS=$(ECO_THREADS) synth

$(if $(filter $(1),$(ECO_METAL_REVISIONS)),\
  $(call eco_metal_round,$(call eco_layout,$(1)),$(call eco_layout_parent,$(1)),$(1),$(ECO_METAL_EDITS_$(1))),\
  $(call eco_round,$(call eco_first,$(1)),$(call eco_layout_parent,$(1)),$(1),$(call eco_patch_edits,$(1)),$(call eco_repair,$(1))))
$(if $(filter $(1),$(ECO_SECOND_ROUND)),$(call eco_round,$(call eco_layout,$(1)),$(call eco_first,$(1)),$(1)_second,,eco/revision_repair.tcl))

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

# Picture of the metal-only revision around the register block's spares:
# used spares in red, free ones in olive, rerouted wires by layer
ECO_PICTURE_LEF = $(foreach flavour,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeram7_256x34.lef $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef

.PHONY: eco-picture-dmu_mask_guard
eco-picture-dmu_mask_guard: $(call eco_layout,dmu_mask_guard)/final.def
	python3 eco/metal_picture.py --def $< --lef $(ECO_PICTURE_LEF) \
	  --changes $(call eco_layout,dmu_mask_guard)/reports/eco_changes.txt \
	  --spares $(call eco_layout,dmu_mask_guard)/reports/mask_guard_spares.txt \
	  --area 0 50 24 64 --scale 50 --out $(call eco_layout,dmu_mask_guard)/reports/mask_guard.png
