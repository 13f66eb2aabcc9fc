# Flat timing across the hierarchy

# Each level's parasitics come from its newest sign-off run. Point FLAT_TOP_RUN or
# FLAT_PARTITION_RUN at another --out folder where a level was signed off there.
FLAT_TOP_RUN ?= build/signoff/$(TOP)
FLAT_PARTITION_RUN ?= build/signoff/$(PARTITION)
FLAT_MODES ?= $(MODES)
FLAT_CORNERS ?= SS FF

flat_dir = build/flat
flat_netlists = $(flat_dir)/$(TOP).v $(flat_dir)/$(PARTITION).v
flat_macros = $(sort $(filter fakeram% fakeregfile%,$(shell python3 -c 'import json, sys; print(*(name for path in sys.argv[1:] for name in json.load(open(path))["macros"]))' designs/$(PARTITION).json designs/$(TOP).json)))

.PHONY: flat-timing flat-timing-bad

# Fill and tap cells have no timing view, so the netlists lose them first.
$(flat_dir)/%.v: build/%/final.v
	mkdir -p $(flat_dir)
	grep -vE '^ +(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* +[^ ]+ +\(\);$$' $< > $@

# One session a mode and corner: $(1) corner, $(2) mode, $(3) SDC, $(4) output folder
define flat_session
	mkdir -p $(4); rm -f $(4)/summary.txt; \
	FLAT_TOP=$(TOP) FLAT_PARTITION=$(PARTITION) FLAT_MACROS="$(flat_macros)" \
		FLAT_TOP_NETLIST=$(flat_dir)/$(TOP).v FLAT_PARTITION_NETLIST=$(flat_dir)/$(PARTITION).v \
		FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_TOP_DEF=build/$(TOP)/final.def \
		FLAT_PARTITION_RUN=$(FLAT_PARTITION_RUN) FLAT_PARTITION_DEF=build/$(PARTITION)/final.def \
		FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(3) FLAT_OUT=$(4) \
		$(PNR) flow/flat_timing.tcl > $(4)/flat_timing.log 2>&1
endef

# Every mode at the slow and the fast corner. A session that fails does not stop the
# others, so the summary shows them all.
flat-timing: $(flat_netlists) flow/flat_timing.tcl
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
		for mode in $(FLAT_MODES); do \
			out=$(flat_dir)/$$corner/$$mode; \
			$(call flat_session,$$corner,$$mode,constraints/$(TOP)/$$mode.sdc,$$out) \
				|| { status=1; grep -h "^FLAT TIMING" $$out/flat_timing.log || tail -5 $$out/flat_timing.log; }; \
			test -s $$out/summary.txt || { status=1; echo "no summary of $$mode at $$corner"; }; \
		done; \
	done; \
	cat $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(flat_dir)/$(corner)/$(mode)/summary.txt)) \
		> $(flat_dir)/summary.rpt 2>/dev/null; \
	cat $(flat_dir)/summary.rpt; \
	test $$status -eq 0 && echo "FLAT TIMING PASSED" || { echo "FLAT TIMING FAILED"; exit 1; }

# Kept runs
# A sign-off run empties its folder as it starts, and the copy of the project in which
# sign-off plants a fault holds only a run folder's report. flat-timing-runs therefore keeps
# each level's report and parasitics under build/flat/runs once both levels have signed off,
# and the planted fault times against those.
flat_runs_dir = $(flat_dir)/runs

define keep_run
	mkdir -p $(flat_runs_dir)/$(1)/parasitics
	cp $(2)/report.json $(flat_runs_dir)/$(1)/
	cp $(foreach corner,$(FLAT_CORNERS),$(2)/parasitics/$(corner).spef) $(flat_runs_dir)/$(1)/parasitics/
endef

.PHONY: flat-timing-runs
flat-timing-runs:
	rm -rf $(flat_runs_dir)
	$(call keep_run,$(TOP),$(FLAT_TOP_RUN))
	$(call keep_run,$(PARTITION),$(FLAT_PARTITION_RUN))

# The check must turn down a clock that the layout cannot meet: the functional SDC with
# the core clock at 600 ps.
flat-timing-bad: $(flat_netlists) flow/flat_timing.tcl
	mkdir -p $(flat_dir)/bad
	sed -e 's/^set clk_period 943$$/set clk_period 600/' -e 's|^set here .*|set here constraints/$(TOP)|' \
		constraints/$(TOP)/func.sdc > $(flat_dir)/bad/func.sdc
	grep -q "^set clk_period 600$$" $(flat_dir)/bad/func.sdc
	$(call flat_session,SS,func,$(flat_dir)/bad/func.sdc,$(flat_dir)/bad/SS); \
		status=$$?; cat $(flat_dir)/bad/SS/summary.txt; grep -h "^FLAT TIMING" $(flat_dir)/bad/SS/flat_timing.log; \
		test $$status -eq 1 && grep -q "^FLAT TIMING FAILED: func at SS: .*negative slack" $(flat_dir)/bad/SS/flat_timing.log
