# Functional ECO on release 1.0's routed top (eco/README.rst)

eco_level := arran_bpu_eco
eco_dir := build/$(eco_level)
eco_patches := eco/rtl.patch eco/bench.patch eco/probes.patch
eco_sources := $(shell find rtl model tb tests/probes -type f)
eco_start := build/$(TOP)/final.odb
eco_partition_views := $(foreach role,slow typical fast,build/$(PARTITION)/handoff/$(PARTITION)_$(role).lib) \
	build/$(PARTITION)/handoff/$(PARTITION).lef

.PHONY: eco-src eco-synth eco-diff eco-edit eco-repair eco-final eco-gds eco-scan-sim

# Patched copy of the RTL, model, bench and probes
eco-src: $(eco_dir)/src/patched
$(eco_dir)/src/patched: $(eco_patches) $(eco_sources)
	rm -rf $(eco_dir)/src
	mkdir -p $(eco_dir)/src
	cp -r rtl model tb $(eco_dir)/src/
	mkdir -p $(eco_dir)/src/tests
	cp -r tests/probes $(eco_dir)/src/tests/
	for patch in $(eco_patches); do patch -d $(eco_dir)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# The design description of the patched top, for synthesis and sign-off
$(eco_dir)/design.json: designs/$(TOP).json eco/design.py $(eco_dir)/src/patched
	python3 eco/design.py designs/$(TOP).json $(eco_dir)/src $@

# Netlist difference against the released synthesis
eco_libs = $(filter-out %FAKE.lib,$(wildcard $(foreach vt,LVT RVT SLVT,$(kit_lib_dir)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
	$(foreach macro,$(kit_macros),$(kit_lib_dir)/$(macro).lib) build/$(PARTITION)/handoff/$(PARTITION)_slow.lib
eco-diff: $(eco_dir)/diff/patch.json
$(eco_dir)/diff/patch.json: build/$(TOP)/synth/netlist.v $(eco_dir)/synth/netlist.v build/$(TOP)/final.v \
		eco/netlist_diff.py
	mkdir -p $(eco_dir)/diff
	python3 eco/netlist_diff.py $(wordlist 1,2,$^) $(eco_libs) --routed build/$(TOP)/final.v -o $@ \
		> $(eco_dir)/diff/summary.txt
	cat $(eco_dir)/diff/summary.txt

# Layout steps, each on the checkpoint of the one before
eco_env = LEVEL=$(eco_level) LEVEL_DIR=$(eco_dir) FLOW_DIR=flow FLOW_SDC=constraints/$(TOP)/flow.sdc \
	BLOCK_LEFS=build/$(PARTITION)/handoff/$(PARTITION).lef BLOCK_LIBS=build/$(PARTITION)/handoff/$(PARTITION)_slow.lib
eco_stage_scripts = flow/setup.tcl flow/settings/$(TOP).tcl flow/settings/$(eco_level).tcl flow/corners.tcl

eco-edit: $(eco_dir)/droute.odb
$(eco_dir)/droute.odb $(eco_dir)/$(eco_level).scan: $(eco_start) $(eco_dir)/diff/patch.json eco/edit.tcl build/$(TOP)/$(TOP).scan \
		$(eco_stage_scripts) $(eco_partition_views)
	mkdir -p $(eco_dir)/edit
	$(eco_env) ECO_START=$(eco_start) ECO_PATCH=$(eco_dir)/diff/patch.tcl ECO_SCAN=build/$(TOP)/$(TOP).scan \
		$(PNR) eco/edit.tcl > $(eco_dir)/edit/edit.log 2>&1 || { tail -30 $(eco_dir)/edit/edit.log; exit 1; }
	grep -h "^cells \|^nets to route\|^router violations" $(eco_dir)/edit/edit.log

eco_mode_sdcs = $(foreach mode,func bist shift capture,constraints/$(TOP)/$(mode).sdc)
eco-repair: $(eco_dir)/eco.odb
$(eco_dir)/eco.odb: $(eco_dir)/droute.odb flow/eco.tcl $(eco_stage_scripts) $(eco_mode_sdcs)
	mkdir -p $(eco_dir)/eco
	$(eco_env) ECO_SDCS="$(eco_mode_sdcs)" $(PNR) flow/eco.tcl > $(eco_dir)/eco/eco.log 2>&1 \
		|| { tail -30 $(eco_dir)/eco/eco.log; exit 1; }

eco-final: $(eco_dir)/final.odb
$(eco_dir)/final.odb $(eco_dir)/final.def $(eco_dir)/final.v: $(eco_dir)/eco.odb flow/final.tcl $(eco_stage_scripts)
	mkdir -p $(eco_dir)/final
	$(eco_env) $(PNR) flow/final.tcl > $(eco_dir)/final/final.log 2>&1 \
		|| { tail -30 $(eco_dir)/final/final.log; exit 1; }

eco_gds_lefs = $(platform_dir)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(platform_dir)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeregfile_128x64,$(platform_dir)/lef/$(macro).lef) \
	build/$(PARTITION)/handoff/$(PARTITION).lef
eco_gds_cells = $(foreach vt,L R SL,$(platform_dir)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) build/$(PARTITION)/final.gds
eco-gds: $(eco_dir)/final.gds
$(eco_dir)/final.gds: $(eco_dir)/final.def flow/gds.py
	GDS_TECH=$(platform_dir)/KLayout/asap7.lyt GDS_LEFS="$(eco_gds_lefs)" GDS_CELLS="$(eco_gds_cells)" \
		GDS_ALLOW_EMPTY='^fake(ram|regfile)_' $(PYTHON_EXE) flow/gds.py $< $@ > $(eco_dir)/final/gds.log 2>&1 \
		|| { tail -20 $(eco_dir)/final/gds.log; exit 1; }
	tail -1 $(eco_dir)/final/gds.log

# Layout picture of the ECO'd top, and maps of the changed cells over the whole die and
# around the map queue
.PHONY: eco-picture
eco-picture: $(eco_dir)/final.def
	QT_QPA_PLATFORM=offscreen BLOCK_LEFS=build/$(PARTITION)/handoff/$(PARTITION).lef DEF=$< PICTURE_ROUTING=1 \
		PNG=$(eco_dir)/$(TOP).png WIDTH=$(PICTURE_WIDTH) openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(eco_dir)/picture.log 2>&1 || { tail -20 $(eco_dir)/picture.log; exit 1; }
	EXTRA_LEFS=build/$(PARTITION)/handoff/$(PARTITION).lef python3 eco/change_map.py \
		build/$(TOP)/final.def $(eco_dir)/final.def $(eco_dir)/changes.png --width 900
	EXTRA_LEFS=build/$(PARTITION)/handoff/$(PARTITION).lef python3 eco/change_map.py \
		build/$(TOP)/final.def $(eco_dir)/final.def $(eco_dir)/changes_map_queue.png --width 900 \
		--area 350 200 450 240

# Flat timing of the ECO'd top with the partitions, every mode at SS and FF, on the
# parasitics of the ECO's sign-off run and the partition's
ECO_FLAT_TOP_RUN ?= build/signoff/$(eco_level)
eco_flat_dir = $(eco_dir)/flat

$(eco_flat_dir)/$(TOP).v: $(eco_dir)/final.v
	mkdir -p $(@D)
	grep -vE '^ +(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* +[^ ]+ +\(\);$$' $< > $@

.PHONY: eco-flat-timing
eco-flat-timing: $(eco_flat_dir)/$(TOP).v $(flat_dir)/$(PARTITION).v flow/flat_timing.tcl
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
		for mode in $(FLAT_MODES); do \
			out=$(eco_flat_dir)/$$corner/$$mode; \
			mkdir -p $$out; rm -f $$out/summary.txt; \
			FLAT_TOP=$(TOP) FLAT_PARTITION=$(PARTITION) FLAT_MACROS="$(flat_macros)" \
				FLAT_TOP_NETLIST=$(eco_flat_dir)/$(TOP).v FLAT_PARTITION_NETLIST=$(flat_dir)/$(PARTITION).v \
				FLAT_TOP_RUN=$(ECO_FLAT_TOP_RUN) FLAT_TOP_DEF=$(eco_dir)/final.def \
				FLAT_PARTITION_RUN=$(FLAT_PARTITION_RUN) FLAT_PARTITION_DEF=build/$(PARTITION)/final.def \
				FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=constraints/$(TOP)/$$mode.sdc FLAT_OUT=$$out \
				$(PNR) flow/flat_timing.tcl > $$out/flat_timing.log 2>&1 \
				|| { status=1; grep -h "^FLAT TIMING" $$out/flat_timing.log || tail -5 $$out/flat_timing.log; }; \
			test -s $$out/summary.txt || { status=1; echo "no summary of $$mode at $$corner"; }; \
		done; \
	done; \
	cat $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eco_flat_dir)/$(corner)/$(mode)/summary.txt)) \
		> $(eco_flat_dir)/summary.rpt 2>/dev/null; \
	cat $(eco_flat_dir)/summary.rpt; \
	test $$status -eq 0 && echo "FLAT TIMING PASSED" || { echo "FLAT TIMING FAILED"; exit 1; }

# SLVT share, utilization, channels, chains and layers with the ECO'd top in place of the
# released one
.PHONY: eco-targets
eco-targets: $(eco_dir)/final.def $(eco_dir)/$(eco_level).scan
	python3 tests/check_targets.py --top-def $(eco_dir)/final.def --top-scan $(eco_dir)/$(eco_level).scan

# Kept parasitics of the ECO's sign-off run, which its planted flat-timing fault times against
.PHONY: eco-flat-timing-runs
eco-flat-timing-runs:
	rm -rf $(eco_flat_dir)/runs
	mkdir -p $(eco_flat_dir)/runs/$(eco_level)/parasitics
	cp $(ECO_FLAT_TOP_RUN)/report.json $(eco_flat_dir)/runs/$(eco_level)/
	cp $(foreach corner,$(FLAT_CORNERS),$(ECO_FLAT_TOP_RUN)/parasitics/$(corner).spef) $(eco_flat_dir)/runs/$(eco_level)/parasitics/
