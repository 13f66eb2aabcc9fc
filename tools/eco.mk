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
