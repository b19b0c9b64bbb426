# dmu clock tree, routing and GDS targets

FLOW_BACKEND_SHARED = flow/common.tcl flow/corners.tcl $(FLOW_SDC)
FLOW_KLAYOUT_TECH = $(FLOW_BUILD)/klayout.lyt
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7

.PHONY: cts groute route finish gds

cts: $(FLOW_BUILD)/cts.odb
groute: $(FLOW_BUILD)/groute.odb
route: $(FLOW_BUILD)/route.odb
finish: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

# Each stage reruns when its inputs' contents change, as in flow.mk.
FLOW_STAGES += cts groute route finish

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

# Detailed routing is the longest stage and runs on 12 threads. One
# detailed route takes up to 25 GB, so two must not run side by side on a
# 47 GB machine.
ROUTE_THREADS = 12
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.inputs
	$(call flow_stage,flow/route.tcl,route,$(ROUTE_THREADS))

# repair on the extracted wires, fill
FLOW_INPUTS_finish = $(FLOW_BUILD)/route.odb flow/finish.tcl $(FLOW_BACKEND_SHARED)

$(FLOW_BUILD)/finish.inputs: $(FLOW_BUILD)/route.odb FORCE
	$(flow_digest)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def &: $(FLOW_BUILD)/finish.inputs
	$(call flow_stage,flow/finish.tcl,finish)
	FLOW_STAGE=final $(FLOW_OPENROAD) flow/stage_picture.tcl > $(FLOW_BUILD)/logs/final_picture.log 2>&1

# KLayout technology with LEF paths counted from the DEF's folder. Streamed
# with paths from anywhere else, the GDS would lose its vias with only a
# warning.
$(FLOW_KLAYOUT_TECH): $(FLOW_PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(FLOW_BUILD) \
	  --lef-files $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(FLOW_PLATFORM)/lef/fakeram7_256x34.lef $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef

# Stream the GDS with the cells as instances. The fakeram and fakeregfile
# views have no layout, so their cells may stay empty.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def $(FLOW_KLAYOUT_TECH)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dmu -rd in_def=$(FLOW_BUILD)/final.def \
	  -rd in_files="$(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_KLAYOUT_TECH) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/logs/gds.log; exit $${PIPESTATUS[0]}
