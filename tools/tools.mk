# SYNTHESIS, gatesyn
# synthesize TOP, SOURCES, SDC, RESULTS
define synthesize
@mkdir -p $(4)
@echo "synthesis of $(1) in $(4)"
@SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_RESULTS=$(4) \
  gatesyn tools/synth.tcl > $(4)/synth.log 2>&1 \
  || { tail -n 30 $(4)/synth.log; exit 1; }
@if grep -q "SDC-002" $(4)/synth.log; then grep "SDC-002" $(4)/synth.log; \
  echo "the constraints hold a line that synthesis could not run"; rm -f $(4)/synth.v; exit 1; fi
@grep -h "FLOW-040" $(4)/synth.log || true
endef

# LAYOUT, laypnr
# Settings of laypnr's own for a level, which each stage runs once the design
# and its wire values are read (LAYOUT_TOOL_SETTINGS). At the top, repair
# buffered every net into or over a partition against crosstalk, which no
# limit asks for: 7,300 buffers at global route, the cell ceiling nearly
# reached and setup 47 ps worse. The platform's wire values put the top's
# clock 220 ps later at global route than extraction does, and hold repair
# then padded the partitions' outputs, so estimates follow the extraction
# rules there.
LAYOUT_TOOL_SETTINGS_mxu_top := set_signoff_parts -noise_cures 0; \
  set_extraction_rules_file $$::env(PLATFORM_DIR)/rcx_patterns.rules
LAYOUT_TOOL_SETTINGS_mxu_top_900 := $(LAYOUT_TOOL_SETTINGS_mxu_top)

# layout_stage LEVEL, SCRIPT, RESULTS, LOG NAME
define layout_stage
@mkdir -p $(3)
@echo "$(4) of $(1) in $(3)"
@FLOW_LEVEL=$(1) RESULTS=$(3) LAYOUT_HOOKS=tools/layout_hooks.tcl LAYOUT_TOOL_SETTINGS='$(LAYOUT_TOOL_SETTINGS_$(1))' \
  laypnr -exit -no_splash -threads $(FLOW_THREADS) $(2) > $(3)/$(4).log 2>&1 \
  || { tail -n 40 $(3)/$(4).log; exit 1; }
@if grep -E "^\[WARNING STA-[0-9]+\] .*( not found\.|does nothing)" $(3)/$(4).log; then \
  echo "a constraint matches nothing"; rm -f $(3)/$(4).odb; exit 1; fi
endef

# EQUIVALENCE, eqcheck
# equivalence_inputs TOP, SOURCES, NETLIST, STAGES, FOLDER, OUTPUTS TO REMOVE,
# CLOCKS, JOB TEMPLATE (default equivalence_job.yaml). The reference is the
# RTL as gatesyn reads it, without the outputs named, which are also taken
# off a copy of the netlist.
define equivalence_inputs
@rm -rf $(5)
@mkdir -p $(5)/inputs
@gatesyn ref --top $(1) $(foreach lib,$(CELL_LIBERTY) $(MACRO_LIBERTY),--lib $(lib)) \
  $(foreach port,$(6),--remove-port $(port)) --findings $(5)/inputs/reference_findings.txt \
  -o $(5)/inputs/reference.v $(2) > $(5)/reference.log 2>&1 \
  || { tail -n 30 $(5)/reference.log; exit 1; }
@python3 tools/equivalence_inputs.py --top $(1) --netlist $(3) --stages $(4) \
  --job $(or $(8),tools/equivalence_job.yaml) --folder $(5) $(foreach port,$(6),--remove-port $(port)) \
  --liberty $(CELL_LIBERTY) $(MACRO_LIBERTY) $(foreach clock,$(7),--clock $(clock)) --threads $(FLOW_THREADS)
endef

# equivalence_check JOB FOLDER; eqcheck refuses links and inputs in its own
# working folder, so it runs in the real folder with the inputs one below.
define equivalence_check
@echo "equivalence check in $(1)"
@cd "$$(realpath $(1))" && { eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$$?; }; \
  tail -n 5 eqcheck.log; \
  if [ $$status -ne 0 ]; then echo "equivalence check ended with $$status"; exit 1; fi
endef

# VERSIONS
# Each stamp holds the version of the tool that runs its stage.
SYNTH_VERSION = $(shell gatesyn --version)
LAYOUT_VERSION = $(shell laypnr --version)
EQUIVALENCE_VERSION = $(shell eqcheck --version)

# FOUR-STATE SIMULATION, poppy
# simulate FILE LIST, TOP, WORK FOLDER, OTHER FILES. Registers start
# unknown, since no -initreg or --x-initial is given. The exit status goes
# to WORK FOLDER/status for the rule to judge, because some runs are meant
# to fail. A netlist runs with NETLIST_SIMULATION, which leaves out the
# cells' timing.
NETLIST_SIMULATION := -nospecify

define simulate
@rm -rf $(3)
@mkdir -p $(3)
@echo "simulation of $(2) in $(3)"
@{ poppy sim -f $(1) $(4) --top $(2) --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) \
  --cache $(3)/cache > $(3)/run.log 2>&1 && echo 0 || echo $$?; } > $(3)/status
endef

# SCAN SHIFT, poppy
# scripts/scan_shift.py runs SHIFT_SIMULATION in its work folder, where it
# has written sources.f and the bench scan_shift_tb.
SHIFT_SIMULATION = poppy sim -f sources.f --top scan_shift_tb --timescale 1ns/1ps $(NETLIST_SIMULATION) \
  --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) --cache cache
