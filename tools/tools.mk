# Team tools and the rules that call them directly

SYNTH ?= gatesyn
PNR ?= laypnr -exit -no_init -no_splash -threads $(THREADS)
SIM ?= poppy
EQUIV ?= eqcheck

LEVEL ?= arran_cam
# Layout stages repeat exactly only at a fixed thread count, and every recorded layout was
# built at 8, so 8 is the default: a build from an empty folder gives the same layouts.
THREADS ?= 8
SYNTH_THREADS ?= 8

# Design description
# design_value reads one key path of designs/$(LEVEL).json as words.
design_json = designs/$(LEVEL).json
design_value = $(shell python3 -c 'import functools, json, sys; value = functools.reduce(lambda d, k: d[k], sys.argv[2:], json.load(open(sys.argv[1]))); print(*(value if isinstance(value, list) else [value]))' $(design_json) $(1))

rtl_files = $(call design_value,files)
flow_sdc = $(call design_value,flow sdc)
macro_names = $(call design_value,macros)
kit_lib_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_macros = $(filter fakeram% fakeregfile%,$(macro_names))
block_macros = $(filter-out $(kit_macros),$(macro_names))

# Hardened blocks
# A block is read as a box from its RTL until its layout has written the slow view.
block_lib = build/$(1)/views/$(1)_slow.lib
block_libs = $(wildcard $(foreach block,$(block_macros),$(call block_lib,$(block))))

# Synthesis
synth_dir = build/$(LEVEL)/synth

$(synth_dir)/netlist.v: $(design_json) $(rtl_files) $(wildcard constraints/$(LEVEL)/*.sdc) tools/synth.tcl $(block_libs)
	rm -rf $(synth_dir)
	mkdir -p $(synth_dir)
	SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(synth_dir) SYNTH_FILES="$(rtl_files)" SYNTH_SDC="$(flow_sdc)" \
	SYNTH_MACROS="$(kit_macros)" SYNTH_BLACKBOX="$(block_macros)" SYNTH_BLOCK_LIBS="$(block_libs)" \
	THREADS=$(SYNTH_THREADS) TMPDIR=/tmp $(SYNTH) tools/synth.tcl > $(synth_dir)/synth.log 2>&1 \
		|| { tail -20 $(synth_dir)/synth.log; exit 1; }
	grep -h "FLOW-040" $(synth_dir)/synth.log
	cat $(synth_dir)/counts.rpt

# Equivalence
# EQUIV_FROM names the netlist that is proved against the RTL: synth, or a layout stage that
# has written build/$(LEVEL)/STAGE.v. Scan outputs come off both sides and scan_en is held at 0,
# because scan is compared in functional mode only. The checker refuses inputs in its own folder,
# so they go one folder below.
EQUIV_FROM ?= synth
equiv_netlist = $(if $(filter synth,$(EQUIV_FROM)),$(synth_dir)/netlist.v,build/$(LEVEL)/$(EQUIV_FROM).v)
equiv_dir = build/$(LEVEL)/equiv/$(EQUIV_FROM)
kit_cell_libs = $(filter-out %FAKE.lib,$(wildcard $(foreach vt,LVT RVT SLVT,$(kit_lib_dir)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
equiv_libs = $(kit_cell_libs) $(foreach macro,$(kit_macros),$(kit_lib_dir)/$(macro).lib)
equiv_clocks = $(shell python3 -c 'import json, sys; print(*(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' $(design_json))
equiv_resets = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(", ".join("%s: %d" % (reset["port"], reset["active"] == "high") for reset in [design["reset"], *design.get("more_resets", [])]))' $(design_json))

# The job file wants ['a', 'b'] lists.
empty =
space = $(empty) $(empty)
comma = ,
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))]

define strip_scan_out
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = ", ".join(port.strip() for port in head[1].split(",") if port.strip() != "scan_out")
text = text[:head.start(1)] + ports + text[head.end(1):]
text = re.sub(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
endef
export strip_scan_out

$(equiv_dir)/verdict.txt: $(equiv_netlist) $(rtl_files) $(synth_dir)/netlist.v
	rm -rf $(equiv_dir)
	mkdir -p $(equiv_dir)/in
	$(SYNTH) ref --top $(LEVEL) $(foreach lib,$(equiv_libs),--lib $(lib)) $(foreach block,$(block_macros),--blackbox $(block)) \
		--remove-port scan_out --findings $(equiv_dir)/in/ref.found -o $(equiv_dir)/in/ref.v $(rtl_files) > $(equiv_dir)/ref.log 2>&1 \
		|| { tail -20 $(equiv_dir)/ref.log; exit 1; }
	python3 -c "$$strip_scan_out" $(equiv_netlist) $(equiv_dir)/in/netlist.v
	cp -r $(synth_dir)/stages $(equiv_dir)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(LEVEL)'"; \
	  echo "verilog_design2_top: '$(LEVEL)'"; \
	  echo "liberty_files: $(call yaml_list,$(abspath $(equiv_libs)))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(equiv_clocks))"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {$(equiv_resets)}"; \
	  echo "reset_cycles: 8"; \
	  echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"; \
	  $(if $(word 2,$(equiv_clocks)),echo "control_rule: off";) \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; } > $(equiv_dir)/job.yaml
	cd $(equiv_dir) && TMPDIR=/tmp $(EQUIV) --config job.yaml > equiv.log 2>&1; \
		status=$$?; grep -h "Verdict" equiv.log || tail -5 equiv.log; \
		test $$status -eq 0 && grep -h "Verdict" equiv.log > verdict.txt
