# BIST activity of both final netlists in the simulator, for the static IR check
# (flow/bist_ir.mk, which sets the files)

$(bist_activity_vcd): $(bist_activity_netlists) $(bist_activity_bench) $(bist_macro_models)
	rm -f $@ $@.tmp
	$(SIM) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) $(bist_cell_models) $(bist_macro_models) \
		$(bist_activity_netlists) $(bist_activity_bench) --top bist_activity_tb --seed 1 +vcd=$@.tmp \
		> $(bist_activity_dir)/sim.log 2>&1 || { grep -v -i warning $(bist_activity_dir)/sim.log | tail -20; exit 1; }
	grep -q "^BIST ACTIVITY PASS" $(bist_activity_dir)/sim.log
	grep -h "^BIST ACTIVITY" $(bist_activity_dir)/sim.log
	mv $@.tmp $@
