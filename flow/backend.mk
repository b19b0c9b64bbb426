# dmu clock tree, routing and GDS targets

FLOW_BACKEND_SHARED = flow/common.tcl flow/corners.tcl $(FLOW_SDC)
FLOW_KLAYOUT_TECH = $(FLOW_BUILD)/klayout.lyt
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7

.PHONY: cts groute route eco finish gds

cts: $(FLOW_BUILD)/cts.odb
groute: $(FLOW_BUILD)/groute.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
finish: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

# Each stage reruns when its inputs' contents change, as in flow.mk.
FLOW_STAGES += cts groute route eco finish

# clock tree
FLOW_INPUTS_cts = $(FLOW_BUILD)/place.odb flow/cts.tcl $(FLOW_BACKEND_SHARED)

$(FLOW_BUILD)/cts.inputs: $(FLOW_BUILD)/place.odb FORCE
	$(flow_digest)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.inputs
	mkdir -p $(FLOW_BUILD)/logs
	$(call flow_stage,flow/cts.tcl,cts)
	FLOW_STAGE=cts $(FLOW_OPENROAD) flow/stage_picture.tcl > $(FLOW_BUILD)/logs/cts_picture.log 2>&1

# global and detailed route
FLOW_INPUTS_groute = $(FLOW_BUILD)/cts.odb flow/groute.tcl $(FLOW_BACKEND_SHARED)

$(FLOW_BUILD)/groute.inputs: $(FLOW_BUILD)/cts.odb FORCE
	$(flow_digest)

$(FLOW_BUILD)/groute.odb: $(FLOW_BUILD)/groute.inputs
	$(call flow_stage,flow/groute.tcl,groute)
	FLOW_STAGE=groute $(FLOW_OPENROAD) flow/stage_picture.tcl > $(FLOW_BUILD)/logs/groute_picture.log 2>&1

FLOW_INPUTS_route = $(FLOW_BUILD)/groute.odb flow/route.tcl $(FLOW_BACKEND_SHARED)

$(FLOW_BUILD)/route.inputs: $(FLOW_BUILD)/groute.odb FORCE
	$(flow_digest)

# Detailed routing is the longest stage; it runs as a routing stage
# (flow.mk: ROUTE_THREADS and the route lock).
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.inputs
	$(call flow_stage,flow/route.tcl,route,route)

# repair on the extracted wires, fill
# Repair the last violations on the routed database, as an ECO: unchanged
# cells stay in place and only the nets of new and changed cells are routed
# again.
FLOW_INPUTS_eco = $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route.spef flow/eco.tcl flow/eco_repair.tcl flow/clock_trim.tcl $(FLOW_BACKEND_SHARED)

$(FLOW_BUILD)/eco.inputs: $(FLOW_BUILD)/route.odb FORCE
	$(flow_digest)

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.inputs
	$(call flow_stage,flow/eco.tcl,eco,route)

FLOW_INPUTS_finish = $(FLOW_BUILD)/eco.odb flow/finish.tcl $(FLOW_BACKEND_SHARED)

$(FLOW_BUILD)/finish.inputs: $(FLOW_BUILD)/eco.odb FORCE
	$(flow_digest)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def &: $(FLOW_BUILD)/finish.inputs
	$(call flow_stage,flow/finish.tcl,finish)
	FLOW_STAGE=final $(FLOW_OPENROAD) flow/stage_picture.tcl > $(FLOW_BUILD)/logs/final_picture.log 2>&1

# KLayout technology with LEF paths counted from the DEF's folder. Streamed
# with paths from anywhere else, the GDS would lose its vias with only a
# warning.
$(FLOW_KLAYOUT_TECH): $(FLOW_PLATFORM)/KLayout/asap7.lyt
	$(call flow_klayout_tech,$(FLOW_BUILD))

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def $(FLOW_KLAYOUT_TECH)
	$(call flow_gds,$(FLOW_BUILD))

# KLayout technology of one build folder, and the GDS streamed from its
# final DEF, which the ECO revisions use too. The GDS has the cells as
# instances. The fakeram and fakeregfile views have no layout, so their
# cells may stay empty.
define flow_klayout_tech
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --reference-dir $(1) \
	  --lef-files $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(FLOW_PLATFORM)/lef/fakeram7_256x34.lef $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef
endef

define flow_gds
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dmu -rd in_def=$(1)/final.def \
	  -rd in_files="$(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/gds.log; exit $${PIPESTATUS[0]}
endef
