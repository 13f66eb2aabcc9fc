# Synthesis of the top after its functional ECO, with the release's script and settings

eco-synth: $(eco_dir)/synth/netlist.v
$(eco_dir)/synth/netlist.v: $(eco_dir)/design.json tools/synth.tcl constraints/$(TOP)/flow.sdc
	rm -rf $(eco_dir)/synth
	mkdir -p $(eco_dir)/synth
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(eco_dir)/synth \
	SYNTH_FILES="$$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(eco_dir)/design.json)" \
	SYNTH_SDC=constraints/$(TOP)/flow.sdc SYNTH_MACROS="fakeram_256x128 fakeregfile_128x64" SYNTH_BLACKBOX=$(PARTITION) \
	SYNTH_BLOCK_LIBS="$(wildcard $(call block_lib,$(PARTITION)))" \
	THREADS=$(SYNTH_THREADS) TMPDIR=/tmp $(SYNTH) tools/synth.tcl > $(eco_dir)/synth/synth.log 2>&1 \
		|| { tail -20 $(eco_dir)/synth/synth.log; exit 1; }
	cat $(eco_dir)/synth/counts.rpt

# Scan shift simulation of the ECO'd top, with the partition's netlist in all four copies
$(eco_dir)/scan_sim/netlist.v: $(eco_dir)/final.v
	mkdir -p $(@D)
	sed -E -e '/^ *(FILLER|FILLERxp5|TAPCELL|DECAP[A-Za-z0-9]*)_ASAP7_75t_(L|R|SL) /d' \
		-e 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $< > $@.tmp
	mv $@.tmp $@

eco-scan-sim: $(eco_dir)/scan_sim/result.log
$(eco_dir)/scan_sim/result.log: $(eco_dir)/scan_sim/netlist.v build/$(PARTITION)/scan_sim/netlist.v \
		$(eco_dir)/$(eco_level).scan build/$(PARTITION)/$(PARTITION).scan $(scan_bench) tests/scan/$(TOP)_scan_tb.sv \
		$(scan_macro_models)
	$(call scan_run,build/$(PARTITION)/scan_sim/netlist.v $<,$(TOP),\
		+scan_file=$(eco_dir)/$(eco_level).scan +partition_scan_file=build/$(PARTITION)/$(PARTITION).scan,$@.tmp) \
		|| { grep -v -i warning $@.tmp | tail -40; exit 1; }
	grep -q "^SCAN SHIFT PASS" $@.tmp
	mv $@.tmp $@
	grep "^SCAN" $@

# Own probes on the patched RTL: latency, the four-state reset check and the map-unload probe
eco_probe_files = $(shell test -f $(eco_dir)/design.json && python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(eco_dir)/design.json) \
	tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv $(wildcard tb/cells/*.sv)
eco_probes = $(foreach probe,latency reset_x map_unload,$(eco_dir)/probes/$(probe).log)

# Each probe ends with its name in capitals and PASS, such as RESET X PASS.
$(eco_probes): $(eco_dir)/probes/%.log: $(eco_dir)/design.json $(eco_dir)/src/patched
	mkdir -p $(@D)
	$(SIM) sim $(eco_probe_files) $(eco_dir)/src/tests/probes/$*_probe.sv --top $*_probe --seed 1 > $@.tmp 2>&1 \
		|| { grep -v -i warning $@.tmp | tail -5; exit 1; }
	grep -q "$$(echo $* | tr 'a-z_' 'A-Z ') PASS" $@.tmp
	mv $@.tmp $@
	grep -h "PASS\|latency_cycles" $@

.PHONY: eco-probes
eco-probes: $(eco_probes)
