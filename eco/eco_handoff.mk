# Hand-off views of the ECO'd top, after its BIST run length is known

# The timing views come from the release's views constraints, one corner a session. The scan
# description is the edit's, and the BIST description takes the ECO's TAP map and its
# gate-level run length.
eco_handoff_dir = $(eco_dir)/handoff
.PHONY: eco-handoff
eco-handoff: $(eco_handoff_dir)/$(TOP).lef
$(eco_handoff_dir)/$(TOP).lef: $(eco_dir)/final.odb $(eco_dir)/final.gds flow/handoff.tcl constraints/$(TOP)/views.sdc \
		$(eco_dir)/$(eco_level).scan $(eco_tap_map) $(eco_bist_cycles_log) $(eco_stage_scripts)
	mkdir -p $(eco_handoff_dir)
	cp $(eco_dir)/final.gds $(eco_handoff_dir)/$(TOP).gds
	for corner in SS TT FF; do \
		$(eco_env) LEVEL=$(TOP) CORNER=$$corner VIEWS_SDC=constraints/$(TOP)/views.sdc \
			$(PNR) flow/handoff.tcl > $(eco_handoff_dir)/handoff_$$corner.log 2>&1 \
			|| { tail -30 $(eco_handoff_dir)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(eco_dir)/$(eco_level).scan $(eco_handoff_dir)/$(TOP).scan
	cp $(eco_tap_map) $(eco_handoff_dir)/$(TOP)_tap.json
	python3 flow/bist_description.py describe -o $(eco_handoff_dir)/$(TOP)_bist.json --level $(TOP) \
		--design $(eco_dir)/design.json --partition-design designs/$(PARTITION).json \
		--partition-netlist build/$(PARTITION)/final.v --top-netlist $(eco_dir)/final.v --tap-map $(eco_tap_map) \
		--cycles $(eco_bist_cycles_log) $(description_models)
	mkdir -p $(eco_handoff_dir)/sdc
	cp constraints/$(TOP)/*.sdc $(eco_handoff_dir)/sdc/
	ls $(eco_handoff_dir)

# Sign-off's slow and fast parasitics, from a run that read the ECO'd top's final DEF
.PHONY: eco-handoff-parasitics
eco-handoff-parasitics:
	cmp -s $(eco_dir)/final.def build/signoff/$(eco_level)/layout/final.def \
		|| { echo "sign-off run build/signoff/$(eco_level) did not read $(eco_dir)/final.def"; exit 1; }
	cp build/signoff/$(eco_level)/parasitics/SS.spef $(eco_handoff_dir)/$(TOP)_slow.spef
	cp build/signoff/$(eco_level)/parasitics/FF.spef $(eco_handoff_dir)/$(TOP)_fast.spef
