# Netlist simulations

FLOW_HOME ?= $(error FLOW_HOME must name the OpenROAD flow scripts)
FLOW_BUILD ?= build/flow
NETLIST_DB ?= $(FLOW_BUILD)/final.odb
NETLIST_BUILD ?= build/netlist
NETLIST_V = $(NETLIST_BUILD)/dmu_netlist.v
NETLIST_CELLS = $(NETLIST_BUILD)/cells.v
NETLIST_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*))
NETLIST_RUN = scripts/run_netlist_sim.sh
NETLIST_FAULTS = tests/cases/netlist_faults.py

.PHONY: netlist-sim scan-shift four-state netlist-sim-faults scan-shift-fault \
  scan-shift-fault-cut scan-shift-fault-swap four-state-fault

netlist-sim: scan-shift four-state

# Write the netlist of the database without taps and fillers.
$(NETLIST_V): $(NETLIST_DB) scripts/write_netlist.tcl
	mkdir -p $(NETLIST_BUILD)
	NETLIST_DB=$< NETLIST_OUT=$@.new openroad -no_init -threads 1 -exit scripts/write_netlist.tcl \
	  > $(NETLIST_BUILD)/write_netlist.log 2>&1 || (tail -20 $(NETLIST_BUILD)/write_netlist.log; exit 1)
	grep -E "^(wrote|left out)" $(NETLIST_BUILD)/write_netlist.log
	mv $@.new $@

# Cell models from the slow-corner Liberty. Yosys finds no function for the
# clock gates and latches and leaves them out. tb/icg_model.v covers ICGx1
# in its three flavours, and any other missing cell stops the compile.
$(NETLIST_CELLS): $(NETLIST_LIBS)
	mkdir -p $(NETLIST_BUILD)
	yosys -q -l $(NETLIST_BUILD)/cells.log \
	  -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	mv $@.new $@

scan-shift: $(NETLIST_V) $(NETLIST_CELLS)
	$(NETLIST_RUN) scan_shift $(NETLIST_V) $(NETLIST_CELLS) $(NETLIST_BUILD)/scan_shift

four-state: $(NETLIST_V) $(NETLIST_CELLS)
	$(NETLIST_RUN) four_state $(NETLIST_V) $(NETLIST_CELLS) $(NETLIST_BUILD)/four_state

# Each bench must fail on a faulty copy of the netlist, with the expected
# message. These runs stay out of sign-off.
netlist-sim-faults: scan-shift-fault four-state-fault

scan-shift-fault: scan-shift-fault-cut scan-shift-fault-swap
	@echo "scan shift bench caught the cut and the swapped links"

# one scan input left open
scan-shift-fault-cut: $(NETLIST_V) $(NETLIST_CELLS)
	python3 $(NETLIST_FAULTS) cut $(NETLIST_V) $(NETLIST_BUILD)/fault_cut.v
	! $(NETLIST_RUN) scan_shift $(NETLIST_BUILD)/fault_cut.v $(NETLIST_CELLS) $(NETLIST_BUILD)/fault_cut
	grep "^FAIL  chain 3: scan_out is x" $(NETLIST_BUILD)/fault_cut/scan_shift.log

# two scan inputs of one chain swapped, so that 100 flops leave the chain
scan-shift-fault-swap: $(NETLIST_V) $(NETLIST_CELLS)
	python3 $(NETLIST_FAULTS) swap $(NETLIST_V) $(NETLIST_BUILD)/fault_swap.v
	! $(NETLIST_RUN) scan_shift $(NETLIST_BUILD)/fault_swap.v $(NETLIST_CELLS) $(NETLIST_BUILD)/fault_swap
	grep "^FAIL  chain lengths add up to" $(NETLIST_BUILD)/fault_swap/scan_shift.log

# commit_done driven by a response data register, which has no reset
four-state-fault: $(NETLIST_V) $(NETLIST_CELLS)
	python3 $(NETLIST_FAULTS) unreset $(NETLIST_V) $(NETLIST_BUILD)/fault_unreset.v
	! $(NETLIST_RUN) four_state $(NETLIST_BUILD)/fault_unreset.v $(NETLIST_CELLS) $(NETLIST_BUILD)/fault_unreset
	grep "^FAIL  commit_done is x" $(NETLIST_BUILD)/fault_unreset/four_state.log
	@echo "four-state bench caught the unreset output"
