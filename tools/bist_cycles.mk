# Gate-level BIST run length through the TAP, on the simulator's copies of both final netlists
# that flow/bist_ir.mk makes

bist_cycles_dir = build/probes/bist_cycles
bist_cycles_signals = $(bist_cycles_dir)/bist_cycles_signals.svh
bist_cycles_probe = tests/probes/bist_cycles_probe.sv
bist_cycles_partition_netlist = $(word 1,$(bist_activity_netlists))
bist_cycles_top_netlist = $(word 2,$(bist_activity_netlists))

# bist_cycles_run: $(1) netlists, $(2) plusargs, $(3) log
bist_cycles_run = $(SIM) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) $(bist_cell_models) \
	$(bist_macro_models) $(1) -I $(bist_cycles_dir) $(bist_cycles_probe) --top bist_cycles_probe --seed 1 $(2) > $(3) 2>&1

# The flops that the probe watches are found by name in the netlists.
$(bist_cycles_signals): $(bist_activity_netlists) $(tap_map_json) flow/bist_description.py flow/tap_map.py \
		designs/$(PARTITION).json designs/$(TOP).json
	mkdir -p $(@D)
	python3 flow/bist_description.py signals -o $@.tmp --design designs/$(TOP).json \
		--partition-design designs/$(PARTITION).json --partition-netlist $(bist_cycles_partition_netlist) \
		--top-netlist $(bist_cycles_top_netlist) --tap-map $(tap_map_json) $(description_models) \
		> $(bist_cycles_dir)/signals.log 2>&1 || { cat $(bist_cycles_dir)/signals.log; exit 1; }
	mv $@.tmp $@

build/probes/bist_cycles.log: $(bist_activity_netlists) $(bist_cycles_signals) $(bist_cycles_probe) $(bist_macro_models)
	$(call bist_cycles_run,$(bist_activity_netlists),,$@.tmp) || { grep -v -i warning $@.tmp | tail -20; exit 1; }
	grep -q "^BIST CYCLES PASS" $@.tmp
	mv $@.tmp $@
	grep -h "^BIST CYCLES [a-z_0-9]*:\|^FIGURE\|^BIST CYCLES PASS" $@

.PHONY: bist-cycles bist-cycles-bad
bist-cycles: build/probes/bist_cycles.log

# Damaged inputs
# Read bit 127 of map macro 3 stuck at 1 in the partition's netlist must set fail flag 3 in
# every copy (BIST_STATUS bits 4, 16, 28 and 40), and a limit of 1,000 cycles must fail every
# controller.
bist_cycles_bad_dir = $(bist_cycles_dir)/bad
bist_cycles_stuck_macro = u_backend.u_gather.g_macro[3].u_sram.u_macro

bist-cycles-bad: $(bist_activity_netlists) $(bist_cycles_signals) $(bist_cycles_probe) $(bist_macro_models) \
		tests/cases/bist_stuck_read_bit.awk
	mkdir -p $(bist_cycles_bad_dir)
	awk -v macro='$(bist_cycles_stuck_macro)' -f tests/cases/bist_stuck_read_bit.awk $(bist_cycles_partition_netlist) \
		> $(bist_cycles_bad_dir)/$(PARTITION).v
	$(call bist_cycles_run,$(bist_cycles_bad_dir)/$(PARTITION).v $(bist_cycles_top_netlist),,\
		$(bist_cycles_bad_dir)/stuck_read_bit.log); status=$$?; \
		grep -h "^BIST CYCLES FAIL" $(bist_cycles_bad_dir)/stuck_read_bit.log; \
		test $$status -ne 0 && grep -q "^BIST CYCLES FAIL: fail flags set at BIST_STATUS bits 4 16 28 40$$" \
			$(bist_cycles_bad_dir)/stuck_read_bit.log \
		|| { echo "a stuck read bit in map macro 3 was not caught"; exit 1; }
	$(call bist_cycles_run,$(bist_activity_netlists),+limit=1000,$(bist_cycles_bad_dir)/tight_limit.log); status=$$?; \
		grep -h "^BIST CYCLES FAIL" $(bist_cycles_bad_dir)/tight_limit.log; \
		test $$status -ne 0 && test $$(grep -c "over the limit of 1000$$" $(bist_cycles_bad_dir)/tight_limit.log) -eq 5 \
		|| { echo "a limit of 1,000 cycles was not caught at every controller"; exit 1; }
	@echo "BIST CYCLES BAD INPUTS CAUGHT"
