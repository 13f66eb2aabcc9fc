# Scan shift simulation of each level's final netlist

scan_cell_dir = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
# dff.v repeats the kit's DFFHQN models without their unknown states, so it stays out.
scan_cell_models = $(wildcard $(scan_cell_dir)/asap7sc7p5t_*.v) $(scan_cell_dir)/empty.v
scan_macro_models = tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv
scan_bench = tests/scan/scan_chain_pkg.sv tests/scan/scan_flush.sv
SCAN_SEED ?= 1

# scan_run runs one level's bench: $(1) netlists, $(2) level, $(3) plusargs, $(4) log.
scan_run = $(SIM) sim -nospecify --threads $(THREADS) $(scan_cell_models) $(scan_macro_models) $(1) \
	$(scan_bench) tests/scan/$(2)_scan_tb.sv --top $(2)_scan_tb --seed $(SCAN_SEED) +seed=$(SCAN_SEED) $(3) > $(4) 2>&1

# Netlists for the simulator
# The kit models only its RVT cells. The other flavours have the same logic, so the copy
# names each cell's RVT twin and drops the fillers and taps, which have no logic. The rule
# lists its targets, because make takes a final.v that only a pattern rule names for an
# intermediate file and may delete it.
scan_netlists = $(foreach level,$(PARTITION) $(TOP),build/$(level)/scan_sim/netlist.v)
$(scan_netlists): build/%/scan_sim/netlist.v: build/%/final.v
	mkdir -p $(@D)
	sed -E -e '/^ *(FILLER|FILLERxp5|TAPCELL|DECAP[A-Za-z0-9]*)_ASAP7_75t_(L|R|SL) /d' \
		-e 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $< > $@.tmp
	mv $@.tmp $@

# Partition
build/$(PARTITION)/scan_sim/result.log: build/$(PARTITION)/scan_sim/netlist.v build/$(PARTITION)/$(PARTITION).scan \
		$(scan_bench) tests/scan/$(PARTITION)_scan_tb.sv $(scan_macro_models)
	$(call scan_run,$<,$(PARTITION),+scan_file=build/$(PARTITION)/$(PARTITION).scan,$@.tmp) \
		|| { grep -v -i warning $@.tmp | tail -20; exit 1; }
	grep -q "^SCAN SHIFT PASS" $@.tmp
	mv $@.tmp $@
	grep "^SCAN" $@

# Top, with the partition's netlist in all four copies
build/$(TOP)/scan_sim/result.log: build/$(TOP)/scan_sim/netlist.v build/$(PARTITION)/scan_sim/netlist.v \
		build/$(TOP)/$(TOP).scan build/$(PARTITION)/$(PARTITION).scan $(scan_bench) tests/scan/$(TOP)_scan_tb.sv \
		$(scan_macro_models)
	$(call scan_run,build/$(PARTITION)/scan_sim/netlist.v $<,$(TOP),\
		+scan_file=build/$(TOP)/$(TOP).scan +partition_scan_file=build/$(PARTITION)/$(PARTITION).scan,$@.tmp) \
		|| { grep -v -i warning $@.tmp | tail -40; exit 1; }
	grep -q "^SCAN SHIFT PASS" $@.tmp
	mv $@.tmp $@
	grep "^SCAN" $@

.PHONY: scan-sim scan-sim-bad
scan-sim: build/$(PARTITION)/scan_sim/result.log build/$(TOP)/scan_sim/result.log

# Damaged inputs
# The bench must fail on a netlist in which the tenth flops of chains 1 and 2 take each
# other's scan input, naming those two chains only, and on a description that misses a flop.
scan_bad_dir = build/$(PARTITION)/scan_sim/bad
scan_tenth_flop = $$(awk '$$1 == "flop" && $$2 == $(1) && ++count == 10 { print $$3 }' build/$(PARTITION)/$(PARTITION).scan)

scan-sim-bad: build/$(PARTITION)/scan_sim/netlist.v build/$(PARTITION)/$(PARTITION).scan
	mkdir -p $(scan_bad_dir)
	awk -v first="$(call scan_tenth_flop,1)" -v second="$(call scan_tenth_flop,2)" \
		-f tests/cases/scan_swapped_inputs.awk $< $< > $(scan_bad_dir)/netlist.v
	$(call scan_run,$(scan_bad_dir)/netlist.v,$(PARTITION),+scan_file=build/$(PARTITION)/$(PARTITION).scan,\
		$(scan_bad_dir)/swapped_inputs.log); status=$$?; \
		grep -h "^SCAN" $(scan_bad_dir)/swapped_inputs.log; \
		failed=$$(awk '/^SCAN CHAIN/ && $$15 + $$17 > 0 { print $$3 }' $(scan_bad_dir)/swapped_inputs.log | tr '\n' ' '); \
		test $$status -ne 0 && grep -q "SCAN SHIFT FAIL" $(scan_bad_dir)/swapped_inputs.log \
			&& test "$$failed" = "$(PARTITION).1 $(PARTITION).2 " \
			|| { echo "swapped scan inputs were not caught on chains 1 and 2 alone"; exit 1; }
	sed -f tests/cases/scan_missing_flop.sed build/$(PARTITION)/$(PARTITION).scan > $(scan_bad_dir)/missing_flop.scan
	$(call scan_run,build/$(PARTITION)/scan_sim/netlist.v,$(PARTITION),+scan_file=$(scan_bad_dir)/missing_flop.scan,\
		$(scan_bad_dir)/missing_flop.log); status=$$?; \
		grep -h "SCAN FILE" $(scan_bad_dir)/missing_flop.log; \
		test $$status -ne 0 && grep -q "SCAN FILE .*chain 3 lists" $(scan_bad_dir)/missing_flop.log \
			|| { echo "a scan description that misses a flop was not caught"; exit 1; }
