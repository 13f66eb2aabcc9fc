# BIST descriptions of both levels and the TAP instruction map, for the hand-off

description_cell_dir = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
description_models = --cell-models $(wildcard $(description_cell_dir)/asap7sc7p5t_*.v) $(description_cell_dir)/empty.v \
	--macro-models tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv
description_files = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/$(1).json)

# TAP instruction map
# The TAP's RTL is read with the top's, which holds the modules it instantiates and the
# signals that its data registers capture.
tap_map_json = build/$(TOP)/$(TOP)_tap.json

$(tap_map_json): rtl/top/bpu_tap.sv designs/$(TOP).json $(call description_files,$(TOP)) flow/tap_map.py
	mkdir -p $(@D)
	python3 flow/tap_map.py $@.tmp --tap rtl/top/bpu_tap.sv --top $(call description_files,$(TOP))
	mv $@.tmp $@

# BIST descriptions
# The final netlists are only read, so the checksum list of flow/bist_ir.mk stands in for them.
# Each description takes the measured run length from the gate-level BIST probe.
BIST_CYCLES_LOG ?= build/probes/bist_cycles.log
bist_description_json = build/$(1)/$(1)_bist.json
bist_description_inputs = $(call bist_ir_inputs,sim) $(tap_map_json) $(BIST_CYCLES_LOG) flow/bist_description.py \
	flow/tap_map.py designs/$(PARTITION).json designs/$(TOP).json $(call description_files,$(TOP))

$(call bist_description_json,$(PARTITION)): $(bist_description_inputs)
	python3 flow/bist_description.py describe -o $@.tmp --level $(PARTITION) --design designs/$(PARTITION).json \
		--partition-netlist build/$(PARTITION)/final.v --tap-map $(tap_map_json) --cycles $(BIST_CYCLES_LOG) \
		$(description_models)
	mv $@.tmp $@

$(call bist_description_json,$(TOP)): $(bist_description_inputs)
	python3 flow/bist_description.py describe -o $@.tmp --level $(TOP) --design designs/$(TOP).json \
		--partition-design designs/$(PARTITION).json --partition-netlist build/$(PARTITION)/final.v \
		--top-netlist build/$(TOP)/final.v --tap-map $(tap_map_json) --cycles $(BIST_CYCLES_LOG) \
		$(description_models)
	mv $@.tmp $@

.PHONY: tap-map bist-description
tap-map: $(tap_map_json)
bist-description: $(foreach level,$(PARTITION) $(TOP),$(call bist_description_json,$(level)))
