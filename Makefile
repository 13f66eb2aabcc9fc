# Arran-BPU build

include tools/tools.mk

PARTITION := arran_cam
TOP := arran_bpu
MODES := func shift capture bist
PICTURE_WIDTH ?= 900
STAGE ?= scan_stitch

level_dir = build/$(LEVEL)
stage_scripts = flow/setup.tcl flow/settings/$(LEVEL).tcl
partition_views = build/$(PARTITION)/views/$(PARTITION).lef \
	$(foreach role,slow typical fast,build/$(PARTITION)/views/$(PARTITION)_$(role).lib)
level_views = $(if $(filter $(TOP),$(LEVEL)),$(partition_views))

export LEVEL THREADS
export LEVEL_DIR = $(level_dir)
export NETLIST = $(synth_dir)/netlist.v
export FLOW_SDC = $(flow_sdc)
export BLOCK_LEFS = $(filter %.lef,$(level_views))
export BLOCK_LIBS = $(filter %_slow.lib,$(level_views))

.PHONY: synth floorplan scan_swap place scan_stitch views timing equiv check-layout \
	check-layout-bad pictures ci clean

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
	$(MAKE) LEVEL=$(PARTITION) views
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

# Pictures of the placed levels
pictures:
	for level in $(PARTITION) $(TOP); do \
		test -f build/$$level/$(STAGE).def || { echo "no $(STAGE) layout of $$level"; exit 1; }; \
		lefs="$$(test $$level = $(TOP) && echo build/$(PARTITION)/views/$(PARTITION).lef)"; \
		QT_QPA_PLATFORM=offscreen BLOCK_LEFS="$$lefs" DEF=build/$$level/$(STAGE).def \
			PNG=build/$$level/$$level.png WIDTH=$(PICTURE_WIDTH) \
			openroad -no_init -no_splash -exit flow/picture.tcl > build/$$level/picture.log 2>&1 \
			|| { tail -20 build/$$level/picture.log; exit 1; }; \
		echo build/$$level/$$level.png; \
	done

# Continuous integration
ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench
	$(MAKE) LEVEL=$(PARTITION) place
	$(MAKE) LEVEL=$(PARTITION) equiv
	signoff run signoff/$(PARTITION).toml --early build/$(PARTITION)/scan_stitch.def
	$(MAKE) LEVEL=$(PARTITION) views
	$(MAKE) LEVEL=$(TOP) synth
	signoff run signoff/$(TOP).toml --early build/$(TOP)/synth/netlist.v
	$(MAKE) LEVEL=$(PARTITION) check-layout
	$(MAKE) check-layout-bad

clean:
	rm -rf build/$(PARTITION) build/$(TOP) build/signoff
