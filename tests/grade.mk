# 900 MHZ GRADE
# The grade's own checks, in its build (make GRADE=900 ...).
ifneq ($(GRADE),)

# SPARE CELLS
# The groups of each routed level, by kind and place, against the level's
# settings. Every point of the spare regions lies within SPARE_REACH um of a
# group.
SPARE_REACH := 20
SPARE_SPREAD := 4

# spare_cells LEVEL SETTINGS, DEF, LEFS, REPORT
define spare_cells
@python3 scripts/spare_cells.py --def $(2) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(3) \
  $$(python3 scripts/spare_settings.py $(1)) --reach $(SPARE_REACH) --spread $(SPARE_SPREAD) > $(4).part \
  || { tail -n 20 $(4).part; exit 1; }
@mv $(4).part $(4)
@tail -n 1 $(4)
endef

$(PART)/spare_cells.txt: $(PART)/final.odb scripts/spare_cells.py scripts/spare_settings.py $(call part_flow,setup.tcl)
	$(call spare_cells,$(lastword $(call part_flow,setup.tcl)),$(PART)/final.def,,$@)

$(TOP)/spare_cells.txt: $(TOP)/final.odb scripts/spare_cells.py scripts/spare_settings.py $(call top_flow,setup.tcl)
	$(call spare_cells,$(lastword $(call top_flow,setup.tcl)),$(TOP)/final.def,$(PART_LEF),$@)

spare-cells: $(PART)/spare_cells.txt $(TOP)/spare_cells.txt

# PATH CLASSES
# Every endpoint within 50 ps of failing in flat timing, in the plan's
# classes, each corner in a session of its own.
$(BUILD)/path_classes.txt: $(FLAT_INPUTS) scripts/path_endpoints.tcl scripts/path_classes.py
	@for mode in func shift; do for corner in slow fast; do \
	  FLAT_CORNERS=$$corner FLAT_MODE=$$mode FLAT_REPORT=/dev/null FLAT_SDC=$(TOP_SDC) PATHS_SLACK_PS=50 \
	  PATHS_TABLE=$(BUILD)/endpoints_$${mode}_$$corner.tsv \
	  FLAT_TOP_NETLIST=$(SIGNED_TOP)/final.v FLAT_PART_NETLIST=$(PART)/final.v \
	  FLAT_TOP_SPEF=$(SIGNED_TOP)/final.spef FLAT_PART_SPEF=$(PART)/final.spef \
	  sta -no_splash -exit -threads $(FLOW_THREADS) scripts/path_endpoints.tcl > $(BUILD)/endpoints_$${mode}_$$corner.log 2>&1 \
	  || { tail -n 20 $(BUILD)/endpoints_$${mode}_$$corner.log; exit 1; }; done; done
	@python3 scripts/path_classes.py $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD)/endpoints_$(mode)_$(corner).tsv)) > $@.part
	@mv $@.part $@
	@grep -c "" $@ | xargs -I{} echo "path classes: {} lines in $@"

path-classes: $(BUILD)/path_classes.txt

# EQUIVALENCE OF THE TOP
# The routed top's netlist against the patched RTL, as for release 1.2's
# changed top.
TOP_EQUIVALENCE := $(TOP)/equivalence

$(TOP)/equivalence.stamp: $(TOP)/final.odb $(TOP)/synth.v FORCE
	$(call content_stamp,$(TOP)/final.v $(TOP_RTL) $(PART_LIBERTY) tools/equivalence_job_top.yaml \
	  tools/equivalence_inputs.py,$(CELL_LIBERTY) $(MACRO_LIBERTY) $(EQUIVALENCE_VERSION))

$(TOP_EQUIVALENCE)/passed: private MACRO_LIBERTY := $(MACRO_LIBERTY) $(PART_LIBERTY)
$(TOP_EQUIVALENCE)/passed: $(TOP)/equivalence.stamp
	$(call equivalence_inputs,mxu_top,$(TOP_RTL),$(TOP)/final.v,$(TOP)/synth_stages,$(TOP_EQUIVALENCE),scan_out,clk ring_clk,tools/equivalence_job_top.yaml)
	$(call equivalence_check,$(TOP_EQUIVALENCE))
	@touch $@

equivalence-top: $(TOP_EQUIVALENCE)/passed

# SRAM POWER AT THE GRADE'S CLOCK
# The partition's run adds the specification's SRAM power at 800 MHz; the
# top must take each partition with its SRAMs scaled to the grade's clock,
# and the partition's drop, so scaled, must stay within its limit (the
# rules are below).
grade-power:
	$(call grade_power,$(SIGNOFF_OUT)/$(SIGNOFF_RUN_mxu_part)/report.json,$(PART)/final.def,signoff/$(SIGNOFF_RUN_mxu_top).toml)

.PHONY: grade-power

# SIGN-OFF OF THE GRADE
# Both levels from the patched sources to GDS, the project's scripts on
# them, four at a time, and the sign-off command on each level. A failing
# check stops neither the others nor the sign-off runs, each level is judged
# even when the other fails, and the step fails at the end.
GRADE_LAYOUTS := gds-part views-part gds-top
GRADE_CHECKS := timing-top sram-paths check-part check-top check-top-routed scan-shift-part scan-shift-top \
  reset-x-netlist reset-x-layout flat-timing delay-cells-part delay-cells-top part-input-arrivals \
  port-clock-paths sync-settling equivalence-part equivalence-top spare-cells path-classes pictures

signoff-grade:
	$(MAKE) --no-print-directory -j 4 GRADE=$(GRADE) $(GRADE_LAYOUTS)
	@failed=0; \
	  $(MAKE) --no-print-directory -k -j 4 GRADE=$(GRADE) $(GRADE_CHECKS) || failed=$$((failed + 1)); \
	  for level in mxu_part mxu_top; do \
	    echo "signoff run signoff/$${level}_$(GRADE).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)"; \
	    $(SIGNOFF_ONE) signoff run signoff/$${level}_$(GRADE).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	      || failed=$$((failed + 1)); \
	  done; \
	  $(MAKE) --no-print-directory GRADE=$(GRADE) ir-split || failed=$$((failed + 1)); \
	  $(MAKE) --no-print-directory GRADE=$(GRADE) grade-power || failed=$$((failed + 1)); \
	  $(MAKE) --no-print-directory GRADE=$(GRADE) hold-cells || failed=$$((failed + 1)); \
	  if [ $$failed -gt 0 ]; then echo "the grade's sign-off: $$failed steps failed"; exit 1; fi

.PHONY: spare-cells path-classes equivalence-top signoff-grade

endif

# SRAM POWER, BAD INPUTS
# A top that takes too little for a partition, and a partition drop that the
# scaling takes over its limit, must both fail.
GRADE_BASE_PERIOD ?= 1.25
GRADE_PERIOD ?= 1.111
GRADE_POWER_CASES := tests/grade_power
GRADE_POWER_LIMITS := signoff/mxu_part.limits.toml
# grade_power BLOCK REPORT, DEF, TOP CONFIGURATION
define grade_power
python3 scripts/grade_power.py --block $(1) --def $(2) --limits $(GRADE_POWER_LIMITS) --top-config $(3) \
  --base-period $(GRADE_BASE_PERIOD) --period $(GRADE_PERIOD) --ir-limit 0.5
endef


grade-power-bad-inputs:
	@$(call grade_power,$(GRADE_POWER_CASES)/block.json,$(GRADE_POWER_CASES)/part.def,$(GRADE_POWER_CASES)/top.toml) > /dev/null \
	  || { echo "the good case failed"; exit 1; }
	@! $(call grade_power,$(GRADE_POWER_CASES)/block.json,$(GRADE_POWER_CASES)/part.def,$(GRADE_POWER_CASES)/top_low.toml) > /dev/null \
	  || { echo "a top taking too little passed"; exit 1; }
	@! $(call grade_power,$(GRADE_POWER_CASES)/high_drop.json,$(GRADE_POWER_CASES)/part.def,$(GRADE_POWER_CASES)/top.toml) > /dev/null \
	  || { echo "a drop over the limit passed"; exit 1; }
	@echo "grade power bad inputs: both failed, as they must"

.PHONY: grade-power-bad-inputs

# LEF COMPARISON
# Copies of the partition's abstract with one pin moved and with a wider
# outline must both be found to differ from it.
LEF_PINS_BAD := $(BUILD)/checks/lef_pins

lef-pins-bad-inputs: $(PART_LEF)
	@mkdir -p $(LEF_PINS_BAD)
	@sed '0,/^ *RECT /s/^\( *RECT \+\)\([0-9]\)/\11\2/' $(PART_LEF) > $(LEF_PINS_BAD)/moved_pin.lef
	@sed 's/^\( *SIZE \+\)\([0-9]\)/\11\2/' $(PART_LEF) > $(LEF_PINS_BAD)/wider.lef
	@python3 scripts/lef_pins.py --before $(PART_LEF) --after $(PART_LEF) > $(LEF_PINS_BAD)/same.txt \
	  || { cat $(LEF_PINS_BAD)/same.txt; echo "the abstract differs from itself"; exit 1; }
	@for bad in moved_pin wider; do \
	  ! python3 scripts/lef_pins.py --before $(PART_LEF) --after $(LEF_PINS_BAD)/$$bad.lef > $(LEF_PINS_BAD)/$$bad.txt \
	  || { echo "the $$bad copy passed"; exit 1; }; head -n 1 $(LEF_PINS_BAD)/$$bad.txt; done
	@echo "lef pins bad inputs: both differ, as they must"

.PHONY: lef-pins-bad-inputs
