# BIST run length and BIST-workload drop of the ECO'd top, with the release's probe, bench and scripts

eco_bist_sim_dir := $(eco_dir)/bist_sim
eco_bist_cycles_dir := $(eco_dir)/bist_cycles
eco_bist_ir_dir := $(eco_dir)/bist_ir
eco_bist_netlists := $(eco_bist_sim_dir)/$(PARTITION).v $(eco_bist_sim_dir)/$(TOP).v
eco_bist_files = $(shell test -f $(eco_dir)/design.json && python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(eco_dir)/design.json)

# Layouts are named as prerequisites, as in eco/eco.mk. On a checkout newer than the build,
# make would rebuild them, so pass -o for every final netlist, DEF, SPEF and hand-off view read
# here, and for design.json and src/patched.

# Netlists for the simulator
# The partition's final netlist is the released one. Both copies are cut down as in
# flow/bist_ir.mk (RVT twins, no fill or tap cells) and keep every instance name.
$(eco_bist_sim_dir)/$(PARTITION).v: build/$(PARTITION)/final.v
$(eco_bist_sim_dir)/$(TOP).v: $(eco_dir)/final.v
$(eco_bist_netlists):
	mkdir -p $(@D)
	sed -E -e '/^ *(FILLER|FILLERxp5|TAPCELL|DECAP[A-Za-z0-9]*)_ASAP7_75t_(L|R|SL) /d' \
		-e 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $< > $@.tmp
	mv $@.tmp $@

# TAP map and probe signals
# Both are read from the patched top's own files, so a change that the ECO made to the TAP or
# to the controllers' flops would show here.
eco_tap_map := $(eco_bist_cycles_dir)/$(TOP)_tap.json
eco_bist_signals := $(eco_bist_cycles_dir)/bist_cycles_signals.svh

$(eco_tap_map): $(eco_dir)/design.json flow/tap_map.py
	mkdir -p $(@D)
	python3 flow/tap_map.py $@.tmp --tap $(filter %/bpu_tap.sv,$(eco_bist_files)) --top $(eco_bist_files)
	mv $@.tmp $@

$(eco_bist_signals): $(eco_bist_netlists) $(eco_tap_map) $(eco_dir)/design.json designs/$(PARTITION).json \
		flow/bist_description.py flow/tap_map.py
	mkdir -p $(@D)
	python3 flow/bist_description.py signals -o $@.tmp --design $(eco_dir)/design.json \
		--partition-design designs/$(PARTITION).json --partition-netlist $(word 1,$(eco_bist_netlists)) \
		--top-netlist $(word 2,$(eco_bist_netlists)) --tap-map $(eco_tap_map) $(description_models) \
		> $(@D)/signals.log 2>&1 || { cat $(@D)/signals.log; exit 1; }
	mv $@.tmp $@

# Static drop with the BIST workload
# The partition is analysed again with the activity of the ECO'd top, and its busiest copy
# gives the power of the four partition macros at the top, as in the release's check. The ECO
# keeps the top's settings and supply feed, so the top reads arran_bpu's settings, BIST
# constraints and drop limit.
eco_bist_vcd := $(eco_bist_ir_dir)/sim/bist.vcd
eco_bist_ir_sources := signoff/$(eco_level).toml

# eco_bist_ir_analysis: $(1) level of the settings and constraints, $(2) DEF, $(3) SPEF,
# $(4) output folder, $(5) scopes, $(6) block LEFs, $(7) nonempty to feed at the points in it
define eco_bist_ir_analysis
	BIST_IR_LEVEL=$(1) BIST_IR_OUT=$(4) BIST_IR_SUPPLY=$(BIST_IR_SUPPLY) BIST_IR_DEF=$(2) \
		BIST_IR_SDC=constraints/$(1)/bist.sdc BIST_IR_SPEF=$(3) BIST_IR_VCD=$(eco_bist_vcd) \
		BIST_IR_SCOPES="$(5)" BIST_IR_BLOCK_LEFS="$(6)" \
		$(if $(7),BIST_IR_FEED_VDD=$(4)/feed_VDD.csv BIST_IR_FEED_VSS=$(4)/feed_VSS.csv) \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/bist_ir.tcl > $(4)/analysis.log.tmp 2>&1 \
		|| { tail -20 $(4)/analysis.log.tmp; exit 1; }
	mv $(4)/analysis.log.tmp $(4)/analysis.log
endef

eco_bist_ir_inputs = $(eco_bist_vcd) flow/bist_ir.tcl flow/bist_ir.py flow/settings/$(1).tcl \
	constraints/$(1)/bist.sdc signoff/$(1).limits.toml

# Partition
eco_bist_ir_partition := $(eco_bist_ir_dir)/$(PARTITION)

$(eco_bist_ir_partition)/macro_mw.txt: flow/bist_ir.py signoff/$(PARTITION).limits.toml flow/settings/$(PARTITION).tcl
	$(call bist_ir_views,$(PARTITION),$(@D))

$(eco_bist_ir_partition)/analysis.log: $(eco_bist_ir_partition)/macro_mw.txt build/$(PARTITION)/final.def \
		$(bist_ir_spef.$(PARTITION)) $(call eco_bist_ir_inputs,$(PARTITION))
	$(call eco_bist_ir_analysis,$(PARTITION),build/$(PARTITION)/final.def,$(bist_ir_spef.$(PARTITION)),$(@D),\
		$(bist_ir_scopes.$(PARTITION)))

$(eco_bist_ir_partition)/power_mw.txt: $(eco_bist_ir_partition)/analysis.log flow/bist_ir.py
	python3 flow/bist_ir.py power $< --out $(@D) --output $@

# Top
eco_bist_ir_top := $(eco_bist_ir_dir)/$(TOP)

$(eco_bist_ir_top)/macro_mw.txt: $(eco_bist_ir_partition)/power_mw.txt $(bist_ir_partition_lib) flow/bist_ir.py \
		signoff/$(TOP).limits.toml flow/settings/$(TOP).tcl
	$(call bist_ir_views,$(TOP),$(@D),--block $(PARTITION)=$(bist_ir_partition_lib)=$<)

$(eco_bist_ir_top)/feed_VDD.csv: $(eco_bist_ir_sources) flow/bist_ir.py flow/settings/$(TOP).tcl
	$(call bist_ir_feed,$(TOP),$(@D),$(eco_bist_ir_sources))

$(eco_bist_ir_top)/analysis.log: $(eco_bist_ir_top)/macro_mw.txt $(eco_bist_ir_top)/feed_VDD.csv \
		$(eco_dir)/final.def $(eco_dir)/final/final.spef $(bist_ir_block_lefs.$(TOP)) $(call eco_bist_ir_inputs,$(TOP))
	$(call eco_bist_ir_analysis,$(TOP),$(eco_dir)/final.def,$(eco_dir)/final/final.spef,$(@D),\
		$(bist_ir_scopes.$(TOP)),$(bist_ir_block_lefs.$(TOP)),feed)

# The verdict names the ECO'd level and takes the top's limit.
.PHONY: eco-bist-ir
eco-bist-ir: $(eco_bist_ir_top)/analysis.log
	python3 flow/bist_ir.py verdict $< --out $(<D) --output $(<D)/result.txt --level $(eco_level) \
		--supply $(BIST_IR_SUPPLY) --limits signoff/$(TOP).limits.toml $(if $(BIST_IR_LIMIT_PCT),--limit $(BIST_IR_LIMIT_PCT))
