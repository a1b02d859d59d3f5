# synthesis, layout, equivalence and simulation commands

FLOW_THREADS ?= 8

SYNTHESIS := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
LAYOUT_TOOL := laypnr
LAYOUT := $(LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS)
EQUIVALENCE := eqcheck
SIMULATOR := poppy

# versions, so that a new tool build reruns the stages
TOOL_VERSIONS := $(BUILD_DIR)/stamps/tools.txt
$(TOOL_VERSIONS): FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { $(SYNTHESIS) --version; $(LAYOUT_TOOL) --version; $(EQUIVALENCE) --version; } 2>&1 \
		| grep -v '^generated-by' > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# $(call synthesize,OUTPUT_DIR,SOURCES)
synthesize = $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(1) $(2) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# $(call layout,SCRIPT,LOG)
layout = $(LAYOUT) -log $(2) $(1) > /dev/null 2>&1 || { tail -20 $(2); exit 1; }

# equivalence of the last netlist of the trial flow with the RTL
# The reference is the RTL as synthesized. The checker refuses paths through
# links and inputs in its own folder, so it runs in the real folder with the
# inputs one level down. Scan is held off, and the scan outputs are taken
# off both designs.
EQUIV_DIR = $(realpath $(BUILD_DIR))/equiv

$(BUILD_DIR)/equiv/passed: $(call stamp,equiv)
	rm -rf $(BUILD_DIR)/equiv
	mkdir -p $(BUILD_DIR)/equiv/in
	cp $(BUILD_DIR)/stitch_no_scan_out.v $(BUILD_DIR)/equiv/in/net.v
	cp -r $(BUILD_DIR)/synth/stages $(BUILD_DIR)/equiv/in/stages
	$(SYNTHESIS) ref --top bsu $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
		--threads $(FLOW_THREADS) -o $(BUILD_DIR)/equiv/in/ref.v $(SYNTH_RTL) > $(BUILD_DIR)/equiv/ref.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/equiv/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: bsu"; \
	  echo "verilog_design2_top: bsu"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, hclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(BUILD_DIR)/equiv/job.yaml
	cd $(EQUIV_DIR) && { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ]; then tail -20 run.log; echo "equivalence not proved, exit $$status"; exit 1; fi; }
	touch $@

comma := ,
empty :=
space := $(empty) $(empty)

# four-state simulation of the top-level testbench and the engine unit check
BENCH_SIMULATE := $(SIMULATOR) sim
ENGINE_SIMULATE = $(SIMULATOR) sim rtl/bsu_clock_gate.sv tb/models/sg13g2_slgcp_1.v -f tests/engine/engine.f --top tb_engine

# four-state runs of the scan and reset checks (tests/checks.mk)
CHECK_SIMULATE = $(SIMULATOR) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
