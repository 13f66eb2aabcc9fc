# Own probes in the simulator: latency, the four-state reset check and a map unload during a write

probe_files = $(shell python3 -c 'import json; d = json.load(open("designs/arran_bpu.json")); print(*d["files"])') \
	tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv $(wildcard tb/cells/*.sv)

build/probes/latency.log: $(probe_files) tests/probes/latency_probe.sv
	mkdir -p build/probes
	$(SIM) sim $(probe_files) tests/probes/latency_probe.sv --top latency_probe --seed 1 > $@.tmp 2>&1 \
		|| { grep -v -i warning $@.tmp | tail -5; exit 1; }
	grep -q "LATENCY PASS" $@.tmp
	mv $@.tmp $@
	grep latency_cycles $@

build/probes/reset_x.log: $(probe_files) tests/probes/reset_x_probe.sv
	mkdir -p build/probes
	$(SIM) sim $(probe_files) tests/probes/reset_x_probe.sv --top reset_x_probe --seed 1 > $@.tmp 2>&1 \
		|| { grep -v -i warning $@.tmp | tail -5; exit 1; }
	grep -q "RESET X PASS" $@.tmp
	mv $@.tmp $@

build/probes/map_unload.log: $(probe_files) tests/probes/map_unload_probe.sv
	mkdir -p build/probes
	$(SIM) sim $(probe_files) tests/probes/map_unload_probe.sv --top map_unload_probe --seed 1 > $@.tmp 2>&1 \
		|| { grep -v -i warning $@.tmp | tail -5; exit 1; }
	grep -q "MAP UNLOAD PASS" $@.tmp
	mv $@.tmp $@

.PHONY: probes
probes: build/probes/latency.log build/probes/reset_x.log build/probes/map_unload.log
