# Static IR drop with the BIST workload, every macro cycling

BIST_IR_SUPPLY ?= 0.70
BIST_IR_FEED_SIZE ?= 1.0
BIST_IR_LIMIT_PCT ?=
BIST_IR_SOURCES ?= signoff/$(TOP).toml

bist_ir_dir = build/bist_ir
bist_ir_setting = $(shell sed -n 's/^set $(2) {*\([^}]*\)}*$$/\1/p' flow/settings/$(1).tcl)
bist_ir_macros = $(call bist_ir_setting,$(1),macro_masters)
bist_ir_top_layer = $(call bist_ir_setting,$(1),grid_top_layer)
bist_ir_kit_lib = $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(1).lib

# Levels
# The partition is fed over its own pins and takes the activity of its busiest copy in the
# top. The top is fed at its bumps' feed points, and each partition in it is a macro that
# draws the partition's own figure from this check.
bist_ir_spef.$(PARTITION) = build/$(PARTITION)/handoff/$(PARTITION).spef
bist_ir_scopes.$(PARTITION) = $(foreach copy,0 1 2 3,bist_activity_tb/dut/u_cam$(copy))
bist_ir_spef.$(TOP) = build/$(TOP)/final/final.spef
bist_ir_scopes.$(TOP) = bist_activity_tb/dut
bist_ir_block_lefs.$(TOP) = build/$(PARTITION)/handoff/$(PARTITION).lef
bist_ir_partition_lib = build/$(PARTITION)/handoff/$(PARTITION)_typical.lib

# Layout inputs
# The routed layouts are only read. Named as prerequisites they would let make rebuild a
# layout, so a list of their checksums stands in for them, rewritten only when one of them
# changes. A missing SPEF is allowed, and the analysis then estimates parasitics.
bist_ir_layout.sim = build/$(PARTITION)/final.v build/$(TOP)/final.v
bist_ir_layout.$(PARTITION) = build/$(PARTITION)/final.def
bist_ir_layout.$(TOP) = build/$(TOP)/final.def $(bist_ir_block_lefs.$(TOP)) $(bist_ir_partition_lib)
bist_ir_inputs = $(bist_ir_dir)/inputs/$(1).txt
bist_ir_input_lists = $(foreach name,sim $(PARTITION) $(TOP),$(call bist_ir_inputs,$(name)))

.PHONY: bist-ir-layout
$(bist_ir_input_lists): $(bist_ir_dir)/inputs/%.txt: bist-ir-layout
	mkdir -p $(@D)
	for file in $(bist_ir_layout.$*); do \
		test -s $$file || { echo "BIST IR CANNOT RUN: no $$file"; exit 1; }; \
	done
	md5sum $(bist_ir_layout.$*) $(wildcard $(bist_ir_spef.$*)) > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# Netlists for the simulator
# The kit's cell models cover its RVT cells only, so each cell becomes its RVT twin, which
# has the same pins and logic, and fill and tap cells go. Instance and net names stay, so
# the activity matches the routed netlists.
bist_activity_dir = $(bist_ir_dir)/sim
bist_activity_vcd = $(bist_activity_dir)/bist.vcd
bist_activity_bench = tests/bist_ir/bist_activity_tb.sv
bist_activity_netlists = $(foreach level,$(PARTITION) $(TOP),$(bist_activity_dir)/$(level).v)
bist_cell_dir = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
bist_cell_models = $(wildcard $(bist_cell_dir)/asap7sc7p5t_*.v) $(bist_cell_dir)/empty.v
bist_macro_models = tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv

$(bist_activity_netlists): $(bist_activity_dir)/%.v: $(call bist_ir_inputs,sim)
	mkdir -p $(@D)
	sed -E -e '/^ *(FILLER|FILLERxp5|TAPCELL|DECAP[A-Za-z0-9]*)_ASAP7_75t_(L|R|SL) /d' \
		-e 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' build/$*/final.v > $@.tmp
	mv $@.tmp $@

# BIST through the TAP, with the top's netlist around four copies of the partition's
include tools/bist_activity.mk

# bist_ir_views: $(1) level, $(2) output folder, $(3) more options
bist_ir_views = python3 flow/bist_ir.py views $(2) --limits signoff/$(1).limits.toml \
	$(foreach macro,$(call bist_ir_macros,$(1)),--macro $(macro)=$(call bist_ir_kit_lib,$(macro))) $(3)

# bist_ir_feed: $(1) level, $(2) output folder, $(3) file with [power] sources
define bist_ir_feed
	mkdir -p $(2)
	python3 flow/bist_ir.py feed-points $(3) $(2)/feed_VDD.csv --net VDD --layer $(call bist_ir_top_layer,$(1)) \
		--voltage $(BIST_IR_SUPPLY) --size $(BIST_IR_FEED_SIZE)
	python3 flow/bist_ir.py feed-points $(3) $(2)/feed_VSS.csv --net VSS --layer $(call bist_ir_top_layer,$(1)) \
		--voltage 0 --size $(BIST_IR_FEED_SIZE)
endef

# bist_ir_analysis: $(1) level, $(2) output folder, $(3) nonempty to feed at the points in it,
# $(4) scopes in the VCD where not the level's own
define bist_ir_analysis
	BIST_IR_LEVEL=$(1) BIST_IR_OUT=$(2) BIST_IR_SUPPLY=$(BIST_IR_SUPPLY) BIST_IR_DEF=build/$(1)/final.def \
		BIST_IR_SDC=constraints/$(1)/bist.sdc BIST_IR_SPEF=$(bist_ir_spef.$(1)) BIST_IR_VCD=$(bist_activity_vcd) \
		BIST_IR_SCOPES="$(or $(4),$(bist_ir_scopes.$(1)))" BIST_IR_BLOCK_LEFS="$(bist_ir_block_lefs.$(1))" \
		$(if $(3),BIST_IR_FEED_VDD=$(2)/feed_VDD.csv BIST_IR_FEED_VSS=$(2)/feed_VSS.csv) \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/bist_ir.tcl > $(2)/analysis.log.tmp 2>&1 \
		|| { tail -20 $(2)/analysis.log.tmp; exit 1; }
	mv $(2)/analysis.log.tmp $(2)/analysis.log
endef

# bist_ir_verdict: $(1) level, $(2) output folder, $(3) limit in percent, empty for the level's share
bist_ir_verdict = python3 flow/bist_ir.py verdict $(2)/analysis.log --out $(2) --output $(2)/result.txt \
	--level $(1) --supply $(BIST_IR_SUPPLY) --limits signoff/$(1).limits.toml $(if $(3),--limit $(3))

bist_ir_level_inputs = $(call bist_ir_inputs,$(1)) $(bist_activity_vcd) flow/bist_ir.tcl \
	flow/settings/$(1).tcl constraints/$(1)/bist.sdc signoff/$(1).limits.toml

# Partition
$(bist_ir_dir)/$(PARTITION)/macro_mw.txt: flow/bist_ir.py signoff/$(PARTITION).limits.toml flow/settings/$(PARTITION).tcl
	$(call bist_ir_views,$(PARTITION),$(@D))

$(bist_ir_dir)/$(PARTITION)/analysis.log: $(bist_ir_dir)/$(PARTITION)/macro_mw.txt \
		$(call bist_ir_level_inputs,$(PARTITION))
	$(call bist_ir_analysis,$(PARTITION),$(@D))

$(bist_ir_dir)/$(PARTITION)/power_mw.txt: $(bist_ir_dir)/$(PARTITION)/analysis.log flow/bist_ir.py
	python3 flow/bist_ir.py power $< --out $(@D) --output $@

# Top
$(bist_ir_dir)/$(TOP)/macro_mw.txt: $(bist_ir_dir)/$(PARTITION)/power_mw.txt $(call bist_ir_inputs,$(TOP)) \
		flow/bist_ir.py signoff/$(TOP).limits.toml flow/settings/$(TOP).tcl
	$(call bist_ir_views,$(TOP),$(@D),--block $(PARTITION)=$(bist_ir_partition_lib)=$<)

$(bist_ir_dir)/$(TOP)/feed_VDD.csv: $(BIST_IR_SOURCES) flow/bist_ir.py flow/settings/$(TOP).tcl
	$(call bist_ir_feed,$(TOP),$(@D),$(BIST_IR_SOURCES))

$(bist_ir_dir)/$(TOP)/analysis.log: $(bist_ir_dir)/$(TOP)/macro_mw.txt $(bist_ir_dir)/$(TOP)/feed_VDD.csv \
		$(call bist_ir_level_inputs,$(TOP))
	$(call bist_ir_analysis,$(TOP),$(@D),feed)

.PHONY: bist-ir bist-ir-bad
bist-ir: $(bist_ir_dir)/$(LEVEL)/analysis.log
	$(call bist_ir_verdict,$(LEVEL),$(<D),$(BIST_IR_LIMIT_PCT))

# Damaged inputs
# The same analysis must pass at a limit of 100% and fail at 0.01%, and the partition fed
# at one point a net (tests/cases/bist_ir_one_feed.toml) must fail with at least twice the
# drop of the partition fed over its straps. That analysis takes the first copy alone.
bist_ir_bad_dir = $(bist_ir_dir)/bad
bist_ir_worst = $$(sed -n 's/^BIST IR [A-Z]* $(PARTITION): worst drop \([0-9.]*\)%.*/\1/p' $(1)/result.txt)
bist-ir-bad: $(bist_ir_dir)/$(PARTITION)/analysis.log tests/cases/bist_ir_one_feed.toml
	rm -rf $(bist_ir_bad_dir)
	for case in loose tight; do \
		mkdir -p $(bist_ir_bad_dir)/$$case; \
		cp $(bist_ir_dir)/$(PARTITION)/analysis.log $(bist_ir_dir)/$(PARTITION)/*.json $(bist_ir_dir)/$(PARTITION)/*.csv \
			$(bist_ir_bad_dir)/$$case; \
	done
	$(call bist_ir_verdict,$(PARTITION),$(bist_ir_bad_dir)/loose,100)
	$(call bist_ir_verdict,$(PARTITION),$(bist_ir_bad_dir)/tight,0.01); \
		test $$? -eq 1 && grep -q "^BIST IR FAIL $(PARTITION): .*over the limit" $(bist_ir_bad_dir)/tight/result.txt \
		|| { echo "a limit of 0.01% was not caught"; exit 1; }
	$(call bist_ir_views,$(PARTITION),$(bist_ir_bad_dir)/one_feed)
	$(call bist_ir_feed,$(PARTITION),$(bist_ir_bad_dir)/one_feed,tests/cases/bist_ir_one_feed.toml)
	$(call bist_ir_analysis,$(PARTITION),$(bist_ir_bad_dir)/one_feed,feed,$(firstword $(bist_ir_scopes.$(PARTITION))))
	$(call bist_ir_verdict,$(PARTITION),$(bist_ir_bad_dir)/one_feed); \
		test $$? -eq 1 && grep -q "^BIST IR FAIL $(PARTITION): .*over the limit" $(bist_ir_bad_dir)/one_feed/result.txt \
		|| { echo "a partition fed at one point a net was not caught"; exit 1; }
	loose=$(call bist_ir_worst,$(bist_ir_bad_dir)/loose); one_feed=$(call bist_ir_worst,$(bist_ir_bad_dir)/one_feed); \
		echo "worst drop $$loose% fed over the straps, $$one_feed% fed at one point a net"; \
		awk -v straps="$$loose" -v point="$$one_feed" 'BEGIN { exit !(straps > 0 && point > 2 * straps) }' \
		|| { echo "one feed point a net did not raise the drop"; exit 1; }
	@echo "BIST IR BAD INPUTS CAUGHT"
