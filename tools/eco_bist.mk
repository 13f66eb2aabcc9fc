# The ECO'd top's BIST run length and BIST activity in the simulator (files in eco/eco_bist.mk)

eco_bist_cycles_log := $(eco_bist_cycles_dir)/bist_cycles.log
eco_bist_cycles_bad_dir := $(eco_bist_cycles_dir)/bad

# bist_cycles_run finds the probe's header over -I $(bist_cycles_dir). These targets point it
# at the ECO's own header, and private keeps the release's folder for everything else.
$(eco_bist_cycles_log) eco-bist-cycles-bad: private bist_cycles_dir = $(eco_bist_cycles_dir)

# Run length
# BIST_STATUS must be the done bit and the 56 fail flags, so a status register that lost
# flags can't pass as clear.
$(eco_bist_cycles_log): $(eco_bist_netlists) $(eco_bist_signals) $(bist_cycles_probe) $(bist_macro_models)
	grep -q '^`define BIST_STATUS_LENGTH 57$$' $(eco_bist_signals) \
		|| { echo "BIST CYCLES CANNOT RUN: BIST_STATUS is not 57 bits in $(eco_bist_signals)"; exit 1; }
	$(call bist_cycles_run,$(eco_bist_netlists),,$@.tmp) || { grep -v -i warning $@.tmp | tail -20; exit 1; }
	grep -q "^BIST CYCLES PASS" $@.tmp
	grep -q "^BIST CYCLES: BIST_STATUS 0*1$$" $@.tmp
	mv $@.tmp $@
	grep -h "^BIST CYCLES [a-z_0-9]*:\|^FIGURE\|^BIST CYCLES PASS" $@

.PHONY: eco-bist-cycles eco-bist-cycles-bad
eco-bist-cycles: $(eco_bist_cycles_log)

# Damaged inputs
# Read bit 127 stuck at 1 must set exactly the fail flags of the damaged macro: histogram
# macro 3 in the ECO'd top's netlist is the top controller's flag 3 (BIST_STATUS bit 52), and
# map macro 3 in the partition's netlist is flag 3 of every copy (bits 4, 16, 28 and 40).
eco_bist_stuck_macro = u_hist_memory.g_macro_sram[3].u_sram.u_macro

eco-bist-cycles-bad: $(eco_bist_netlists) $(eco_bist_signals) $(bist_cycles_probe) $(bist_macro_models) \
		tests/cases/bist_stuck_read_bit.awk
	mkdir -p $(eco_bist_cycles_bad_dir)
	awk -v macro='$(eco_bist_stuck_macro)' -f tests/cases/bist_stuck_read_bit.awk $(word 2,$(eco_bist_netlists)) \
		> $(eco_bist_cycles_bad_dir)/$(TOP).v
	$(call bist_cycles_run,$(word 1,$(eco_bist_netlists)) $(eco_bist_cycles_bad_dir)/$(TOP).v,,\
		$(eco_bist_cycles_bad_dir)/top_stuck_read_bit.log); status=$$?; \
		grep -h "^BIST CYCLES FAIL" $(eco_bist_cycles_bad_dir)/top_stuck_read_bit.log; \
		test $$status -ne 0 && grep -q "^BIST CYCLES FAIL: fail flags set at BIST_STATUS bits 52$$" \
			$(eco_bist_cycles_bad_dir)/top_stuck_read_bit.log \
		|| { echo "a stuck read bit in histogram macro 3 was not caught"; exit 1; }
	awk -v macro='$(bist_cycles_stuck_macro)' -f tests/cases/bist_stuck_read_bit.awk $(word 1,$(eco_bist_netlists)) \
		> $(eco_bist_cycles_bad_dir)/$(PARTITION).v
	$(call bist_cycles_run,$(eco_bist_cycles_bad_dir)/$(PARTITION).v $(word 2,$(eco_bist_netlists)),,\
		$(eco_bist_cycles_bad_dir)/partition_stuck_read_bit.log); status=$$?; \
		grep -h "^BIST CYCLES FAIL" $(eco_bist_cycles_bad_dir)/partition_stuck_read_bit.log; \
		test $$status -ne 0 && grep -q "^BIST CYCLES FAIL: fail flags set at BIST_STATUS bits 4 16 28 40$$" \
			$(eco_bist_cycles_bad_dir)/partition_stuck_read_bit.log \
		|| { echo "a stuck read bit in map macro 3 was not caught"; exit 1; }
	@echo "ECO BIST CYCLES BAD INPUTS CAUGHT"

# BIST activity for the drop analysis
$(eco_bist_vcd): $(eco_bist_netlists) $(bist_activity_bench) $(bist_macro_models)
	mkdir -p $(@D)
	rm -f $@ $@.tmp
	$(SIM) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) $(bist_cell_models) $(bist_macro_models) \
		$(eco_bist_netlists) $(bist_activity_bench) --top bist_activity_tb --seed 1 +vcd=$@.tmp \
		> $(@D)/sim.log 2>&1 || { grep -v -i warning $(@D)/sim.log | tail -20; exit 1; }
	grep -q "^BIST ACTIVITY PASS" $(@D)/sim.log
	grep -h "^BIST ACTIVITY" $(@D)/sim.log
	mv $@.tmp $@
