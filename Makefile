# Arran-BPU build

include tools/tools.mk

PARTITION := arran_cam
TOP := arran_bpu
MODES := func shift capture bist
PICTURE_WIDTH ?= 900
STAGE ?= scan_stitch

level_dir = build/$(LEVEL)
stage_scripts = flow/setup.tcl flow/settings/$(LEVEL).tcl
# The top places with the partition's early views from its placement. A top that is taken
# to GDS needs the routed partition's hand-off views instead: PARTITION_VIEWS=handoff.
PARTITION_VIEWS ?= views
partition_views = build/$(PARTITION)/$(PARTITION_VIEWS)/$(PARTITION).lef \
	$(foreach role,slow typical fast,build/$(PARTITION)/$(PARTITION_VIEWS)/$(PARTITION)_$(role).lib)
level_views = $(if $(filter $(TOP),$(LEVEL)),$(partition_views))

export LEVEL THREADS
export LEVEL_DIR = $(level_dir)
export NETLIST = $(synth_dir)/netlist.v
export FLOW_SDC = $(flow_sdc)
export BLOCK_LEFS = $(filter %.lef,$(level_views))
export BLOCK_LIBS = $(filter %_slow.lib,$(level_views))

.PHONY: synth floorplan scan_swap place scan_stitch cts groute droute eco final gds handoff views timing equiv check-layout \
	check-layout-bad pictures descriptions handoff-parasitics signoff ci clean

# Layout stages
# Each stage reads the previous checkpoint and writes its own, with a DEF beside it for the
# open tools and sign-off.
define run_stage
	mkdir -p $(level_dir)/$(1)
	$(PNR) flow/$(1).tcl > $(level_dir)/$(1)/$(1).log 2>&1 || { tail -30 $(level_dir)/$(1)/$(1).log; exit 1; }
endef

synth: $(synth_dir)/netlist.v

floorplan: $(level_dir)/floorplan.odb
$(level_dir)/floorplan.odb: $(synth_dir)/netlist.v flow/floorplan.tcl flow/pdn.tcl $(stage_scripts) \
		$(flow_sdc) $(level_views)
	$(call run_stage,floorplan)

scan_swap: $(level_dir)/scan_swap.odb
$(level_dir)/scan_swap.odb: $(level_dir)/floorplan.odb flow/scan_swap.tcl $(stage_scripts)
	$(call run_stage,scan_swap)

$(level_dir)/place.odb: $(level_dir)/scan_swap.odb flow/place.tcl $(stage_scripts)
	$(call run_stage,place)

# The placed design is the stitched one, so make place runs the stitch too.
place scan_stitch: $(level_dir)/scan_stitch.odb
$(level_dir)/scan_stitch.odb $(level_dir)/scan_stitch.v: $(level_dir)/place.odb flow/scan_stitch.tcl \
		$(stage_scripts)
	$(call run_stage,scan_stitch)

# Clock tree, routing and the routed checkpoints
$(level_dir)/cts.odb: $(level_dir)/scan_stitch.odb flow/cts.tcl flow/corners.tcl $(stage_scripts)
	$(call run_stage,cts)

$(level_dir)/groute.odb: $(level_dir)/cts.odb flow/groute.tcl flow/corners.tcl $(stage_scripts)
	$(call run_stage,groute)

$(level_dir)/droute.odb: $(level_dir)/groute.odb flow/droute.tcl flow/corners.tcl $(stage_scripts)
	$(call run_stage,droute)

# The ECO repairs against the sign-off modes' own constraints. The functional modes are read
# first, since a mode read after the scan modes lost the clock latency of its port budgets.
mode_sdcs = $(foreach mode,func bist shift capture,constraints/$(LEVEL)/$(mode).sdc)
$(level_dir)/eco.odb: export ECO_SDCS = $(mode_sdcs)
$(level_dir)/eco.odb: $(level_dir)/droute.odb flow/eco.tcl flow/corners.tcl $(stage_scripts) $(mode_sdcs)
	$(call run_stage,eco)

$(level_dir)/final.odb $(level_dir)/final.def $(level_dir)/final.v: $(level_dir)/eco.odb flow/final.tcl \
		flow/corners.tcl $(stage_scripts)
	$(call run_stage,final)

# GDS of a level, merged from its DEF, the cells' layouts and the partition's GDS at the top
platform_dir = $(FLOW_HOME)/platforms/asap7
gds_lefs = $(platform_dir)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(platform_dir)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(kit_macros),$(platform_dir)/lef/$(macro).lef) \
	$(filter %.lef,$(level_views))
gds_cells = $(foreach vt,L R SL,$(platform_dir)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(foreach block,$(block_macros),build/$(block)/final.gds)

$(level_dir)/final.gds: $(level_dir)/final.def flow/gds.py $(filter build/%,$(gds_lefs) $(gds_cells))
	GDS_TECH=$(platform_dir)/KLayout/asap7.lyt GDS_LEFS="$(gds_lefs)" GDS_CELLS="$(gds_cells)" \
		GDS_ALLOW_EMPTY='^fake(ram|regfile)_' $(PYTHON_EXE) flow/gds.py $< $@ > $(level_dir)/final/gds.log 2>&1 \
		|| { tail -20 $(level_dir)/final/gds.log; exit 1; }
	tail -1 $(level_dir)/final/gds.log

cts: $(level_dir)/cts.odb
groute: $(level_dir)/groute.odb
droute: $(level_dir)/droute.odb
eco: $(level_dir)/eco.odb
final: $(level_dir)/final.odb
gds: $(level_dir)/final.gds

# Hand-off views of a routed level
# The timing models come from the views constraints, which leave the clock port undriven.
views_sdc = $(firstword $(wildcard constraints/$(LEVEL)/views.sdc) $(flow_sdc))
handoff: $(level_dir)/handoff/$(LEVEL).lef
$(level_dir)/handoff/$(LEVEL).lef: $(level_dir)/final.odb $(level_dir)/final.gds flow/handoff.tcl \
		$(views_sdc) $(stage_scripts)
	mkdir -p $(level_dir)/handoff
	cp $(level_dir)/final.gds $(level_dir)/handoff/$(LEVEL).gds
	for corner in SS TT FF; do \
		CORNER=$$corner VIEWS_SDC=$(views_sdc) $(PNR) flow/handoff.tcl > $(level_dir)/handoff/handoff_$$corner.log 2>&1 \
			|| { tail -30 $(level_dir)/handoff/handoff_$$corner.log; exit 1; }; \
	done
	ls $(level_dir)/handoff

# Sign-off's parasitics and the mode constraints, beside a level's views
# Sign-off extracts the routed layout with the kit's rules and its own via resistances, and
# times the slow and the fast corner on the files copied here. They are taken only from a
# run that read this level's final DEF.
handoff-parasitics:
	for level in $(PARTITION) $(TOP); do \
		run=build/signoff/$$level; \
		cmp -s build/$$level/final.def $$run/layout/final.def \
			|| { echo "sign-off run $$run did not read build/$$level/final.def"; exit 1; }; \
		cp $$run/parasitics/SS.spef build/$$level/handoff/$${level}_slow.spef; \
		cp $$run/parasitics/FF.spef build/$$level/handoff/$${level}_fast.spef; \
		mkdir -p build/$$level/handoff/sdc; \
		cp constraints/$$level/*.sdc build/$$level/handoff/sdc/; \
	done
	ls build/$(PARTITION)/handoff build/$(TOP)/handoff

# Partition views for the top, the abstract and a timing model at each corner
views: $(level_dir)/views/$(LEVEL).lef
$(level_dir)/views/$(LEVEL).lef: $(level_dir)/scan_stitch.odb flow/views.tcl $(stage_scripts)
	mkdir -p $(level_dir)/views
	for corner in SS TT FF; do \
		CORNER=$$corner $(PNR) flow/views.tcl > $(level_dir)/views/views_$$corner.log 2>&1 \
			|| { tail -30 $(level_dir)/views/views_$$corner.log; exit 1; }; \
	done

ifeq ($(LEVEL),$(TOP))
$(partition_views):
	$(MAKE) LEVEL=$(PARTITION) $(PARTITION_VIEWS)
endif

# Timing at the slow corner in each sign-off mode
timing: $(level_dir)/$(STAGE).odb flow/report_timing.tcl
	mkdir -p $(level_dir)/timing
	for mode in $(MODES); do \
		MODE=$$mode STAGE=$(STAGE) MODE_SDC=constraints/$(LEVEL)/$$mode.sdc \
			$(PNR) flow/report_timing.tcl > $(level_dir)/timing/$$mode.log 2>&1 \
			|| { tail -20 $(level_dir)/timing/$$mode.log; exit 1; }; \
	done
	cat $(level_dir)/timing/summary_*.rpt

equiv:
	$(MAKE) EQUIV_FROM=scan_stitch build/$(LEVEL)/equiv/scan_stitch/verdict.txt

# Floorplan and scan targets of the placed design
check-layout: $(level_dir)/scan_stitch.odb
	DEF=$(level_dir)/scan_stitch.def SCAN=$(level_dir)/$(LEVEL).scan \
		openroad -no_init -no_splash -exit tests/check_layout.tcl

# The check must also turn down a layout that breaks the targets, for the right reason.
check-layout-bad:
	mkdir -p build/$(PARTITION)/check_layout
	DEF=tests/cases/bad_layout.def SCAN=tests/cases/bad_layout.scan \
		openroad -no_init -no_splash -exit tests/check_layout.tcl > build/$(PARTITION)/check_layout/bad_layout.log 2>&1; \
		status=$$?; grep -h "^FAIL" build/$(PARTITION)/check_layout/bad_layout.log; \
		test $$status -eq 1 && grep -q "^LAYOUT CHECK FAILED" build/$(PARTITION)/check_layout/bad_layout.log

# Pictures of the levels at a stage (STAGE), the top with the partition views it was built with
pictures:
	for level in $(PARTITION) $(TOP); do \
		test -f build/$$level/$(STAGE).def || { echo "no $(STAGE) layout of $$level"; exit 1; }; \
		lefs="$$(test $$level = $(TOP) && echo build/$(PARTITION)/$(PARTITION_VIEWS)/$(PARTITION).lef)"; \
		QT_QPA_PLATFORM=offscreen BLOCK_LEFS="$$lefs" DEF=build/$$level/$(STAGE).def \
			PICTURE_ROUTING=$(if $(filter droute eco final,$(STAGE)),1,0) \
			PNG=build/$$level/$$level.png WIDTH=$(PICTURE_WIDTH) \
			openroad -no_init -no_splash -exit flow/picture.tcl > build/$$level/picture.log 2>&1 \
			|| { tail -20 build/$$level/picture.log; exit 1; }; \
		echo build/$$level/$$level.png; \
	done

# Sign-off of both levels and of ECO 1
# Builds every level to GDS, the ECO stage included, writes the hand-off views, signs off
# the partition and then the top on the routed partition's views, and runs the own checks
# that sign-off does not make. Then ECO 1 is made on the routed top and signed off, with
# the own checks on the ECO'd top. Each step prints one line, a failed step does not stop the
# later ones, and any failure fails the target. The log of each step is in build/signoff_steps.
SIGNOFF_JOBS ?= 14
signoff_steps_dir = build/signoff_steps
signoff_verdict = tail -1 $(signoff_steps_dir)/$(1).log | grep -q "^SIGNOFF PASS"

signoff:
	@mkdir -p $(signoff_steps_dir); status=0; \
	step() { name=$$1; shift; \
		if "$$@" > $(signoff_steps_dir)/$$name.log 2>&1; then echo "PASS $$name"; \
		else echo "FAIL $$name ($(signoff_steps_dir)/$$name.log)"; status=1; fi; }; \
	step layout-$(PARTITION) $(MAKE) LEVEL=$(PARTITION) gds; \
	step handoff-$(PARTITION) $(MAKE) LEVEL=$(PARTITION) handoff; \
	step layout-$(TOP) $(MAKE) LEVEL=$(TOP) PARTITION_VIEWS=handoff gds; \
	step handoff-$(TOP) $(MAKE) LEVEL=$(TOP) PARTITION_VIEWS=handoff handoff; \
	step descriptions $(MAKE) descriptions THREADS=2; \
	step signoff-$(PARTITION) sh -c 'signoff run signoff/$(PARTITION).toml --record -j $(SIGNOFF_JOBS) \
		&& $(call signoff_verdict,signoff-$(PARTITION))'; \
	step signoff-$(TOP) sh -c 'signoff run signoff/$(TOP).toml -D partition_views=handoff --record -j $(SIGNOFF_JOBS) \
		&& $(call signoff_verdict,signoff-$(TOP))'; \
	step handoff-parasitics $(MAKE) handoff-parasitics; \
	step flat-timing-runs $(MAKE) flat-timing-runs; \
	step scan-sim $(MAKE) scan-sim; \
	step probes $(MAKE) probes; \
	step bist-cycles $(MAKE) bist-cycles THREADS=2; \
	step flat-timing $(MAKE) flat-timing; \
	step bist-ir-$(PARTITION) $(MAKE) LEVEL=$(PARTITION) bist-ir; \
	step bist-ir-$(TOP) $(MAKE) LEVEL=$(TOP) bist-ir THREADS=2; \
	step targets python3 tests/check_targets.py; \
	step check-layout $(MAKE) LEVEL=$(PARTITION) check-layout; \
	step layout-eco $(MAKE) eco-gds; \
	step signoff-eco sh -c 'signoff run signoff/arran_bpu_eco.toml -D partition_views=handoff --record -j $(SIGNOFF_JOBS) \
		&& $(call signoff_verdict,signoff-eco)'; \
	step eco-flat-timing-runs $(MAKE) eco-flat-timing-runs; \
	step eco-scan-sim $(MAKE) eco-scan-sim; \
	step eco-probes $(MAKE) eco-probes; \
	step eco-bist-cycles $(MAKE) eco-bist-cycles THREADS=2; \
	step eco-flat-timing $(MAKE) eco-flat-timing; \
	step eco-bist-ir $(MAKE) eco-bist-ir THREADS=2; \
	step eco-targets $(MAKE) eco-targets; \
	step eco-handoff sh -c '$(MAKE) eco-handoff THREADS=2 && $(MAKE) eco-handoff-parasitics'; \
	test $$status -eq 0 && echo "SIGN-OFF OF BOTH LEVELS AND THE ECO PASSED" \
		|| { echo "SIGN-OFF OF BOTH LEVELS AND THE ECO FAILED"; exit 1; }

# Continuous integration
# The top that chip integration takes is release 1.0's top after ECO 1. CI builds its patched
# copy and design description first, so a patch that no longer applies stops it there. Then
# the bench checks of the ECO'd top and of release 1.0's top run beside the flow through
# placement and the early runs. The ECO's early run reads its synthesized netlist placed and
# stitched by the release's flow, since the top's scan-input exceptions into npu_clk match
# paths only once its chains are stitched.
CI_BENCH_JOBS ?= 7
.PHONY: ci-bench ci-flow

ci:
	$(MAKE) eco-src $(eco_dir)/design.json
	$(MAKE) -j 2 --output-sync=recurse ci-bench ci-flow

ci-bench:
	signoff run signoff/$(eco_level).toml -j $(CI_BENCH_JOBS) --only lock,design,bench,coverage,mutants
	signoff run signoff/$(TOP).toml -j $(CI_BENCH_JOBS) --only lock,design,bench
	signoff run signoff/$(PARTITION).toml --only lock,design

ci-flow:
	$(MAKE) LEVEL=$(PARTITION) place
	mkdir -p build/$(PARTITION)/check
	CHECK_LAYOUT=build/$(PARTITION)/scan_stitch.odb $(PNR) flow/check.tcl > build/$(PARTITION)/check/placed.log 2>&1 \
		|| { grep -h -A21 "^FAIL" build/$(PARTITION)/check/placed.log || tail -20 build/$(PARTITION)/check/placed.log; exit 1; }
# Each damaged copy in tests/cases must fail the check that its name starts with.
	for case in sdc_unknown_port.sdc setup_results_unconstrained.sdc macros_upside_down.sed \
			supplies_ground_cut.sed; do \
		name=$${case%.*}; log=build/$(PARTITION)/check/$$name.log; \
		if [ $${case##*.} = sed ]; then \
			sed -f tests/cases/$$case build/$(PARTITION)/scan_stitch.def > build/$(PARTITION)/check/$$name.def; \
			run="CHECK_LAYOUT=build/$(PARTITION)/check/$$name.def"; \
		else \
			run="CHECK_LAYOUT=build/$(PARTITION)/scan_stitch.odb CHECK_SDC=tests/cases/$$case"; \
		fi; \
		env $$run $(PNR) flow/check.tcl > $$log 2>&1; status=$$?; \
		grep -h "^FAIL" $$log; \
		test $$status -eq 1 && grep -q "^FAIL $${name%%_*}:" $$log || { echo "$$name was not caught"; exit 1; }; \
	done
	$(MAKE) LEVEL=$(PARTITION) equiv
	signoff run signoff/$(PARTITION).toml --early build/$(PARTITION)/scan_stitch.def
	$(MAKE) LEVEL=$(PARTITION) views
# The top's scan-input exceptions match paths only once its chains are stitched, so its
# early run reads the placed and stitched layout.
	$(MAKE) LEVEL=$(TOP) place
	signoff run signoff/$(TOP).toml --early build/$(TOP)/scan_stitch.def
	$(MAKE) eco-synth
	$(MAKE) LEVEL=$(TOP) level_dir=$(eco_dir)/placed synth_dir=$(eco_dir)/synth -o $(eco_dir)/synth/netlist.v \
		$(eco_dir)/placed/scan_stitch.odb
	signoff run signoff/$(eco_level).toml --early $(eco_dir)/placed/scan_stitch.def
	$(MAKE) LEVEL=$(PARTITION) check-layout
	$(MAKE) check-layout-bad

clean:
	rm -rf build/$(PARTITION) build/$(TOP) $(eco_dir) build/signoff

include tools/probes.mk
include tools/scan.mk
include flow/flat_timing.mk
include flow/bist_ir.mk
include flow/descriptions.mk
include tools/bist_cycles.mk
include eco/eco.mk
include tools/eco.mk

# Scan and BIST descriptions and the TAP map, beside each level's views
# They need both final netlists, so they follow the top's layout.
descriptions: $(tap_map_json) $(foreach level,$(PARTITION) $(TOP),$(call bist_description_json,$(level)) build/$(level)/$(level).scan)
	for level in $(PARTITION) $(TOP); do \
		mkdir -p build/$$level/handoff; \
		cp build/$$level/$$level.scan build/$$level/$${level}_bist.json build/$$level/handoff/; \
	done
	cp $(tap_map_json) build/$(TOP)/handoff/
	ls build/$(PARTITION)/handoff build/$(TOP)/handoff

include eco/eco_bist.mk
include tools/eco_bist.mk
include eco/eco_handoff.mk
