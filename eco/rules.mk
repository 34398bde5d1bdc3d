# RELEASE 1.2
# The functional change after release 1.1: STATUS bit 8 (nonfinite) and ID
# 0x4D585502. The RTL, model and testbench of release 1.1 stay as committed;
# the change is a set of patches, applied here to a copy.
ECO := $(BUILD)/eco
ECO_SOURCES := $(ECO)/sources
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(1))
ECO_TOP_RTL := $(call ECO_RTL,$(TOP_RTL))

$(ECO)/sources.stamp: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(wildcard rtl/*.sv rtl/macros/*.sv) $(wildcard model/*.py) tb/mxu_tb.sv,)

$(ECO_SOURCES)/applied: $(ECO)/sources.stamp
	@rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)
	@cp -r rtl model tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@touch $@

eco-sources: $(ECO_SOURCES)/applied

# Function checks of the changed top: its design, the patched testbench, coverage and mutants.
function-eco: $(ECO_SOURCES)/applied
	signoff run signoff/mxu_top_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/mxu_top_eco.function

.PHONY: eco-sources function-eco

# THE CHANGED TOP
# A script on release 1.1's routed top: the new cells, their places, clock
# branches and scan links, and their routes (6_1_change), repair on extracted
# wires (6_2_repair), and fill (final).
ECO_SETTINGS = $(TOP_SETTINGS)
export RELEASE_RESULTS = $(TOP)

$(TOP_ECO)/change.stamp: $(TOP)/final.odb FORCE
	$(call content_stamp,$(TOP)/final.def $(TOP)/scan_chains.txt $(TOP_LAYOUT_COMMON) flow/eco/change.tcl flow/eco/place.tcl,$(ECO_SETTINGS))

$(TOP_ECO)/6_1_change.odb: $(TOP_ECO)/change.stamp
	@ln -sfn $(abspath $(TOP)/final.odb) $(TOP_ECO)/6_0_start.odb
	$(call layout_stage,mxu_top,flow/eco/change.tcl,$(TOP_ECO),6_1_change)

eco-change: $(TOP_ECO)/6_1_change.odb

.PHONY: eco-change

$(TOP_ECO)/repair.stamp: $(TOP_ECO)/6_1_change.odb FORCE
	$(call content_stamp,$(TOP_ECO)/6_1_change.def $(TOP_LAYOUT_COMMON) flow/eco/repair.tcl flow/eco/place.tcl flow/lib/timing_report.tcl,$(ECO_SETTINGS))

$(TOP_ECO)/6_2_repair.odb: $(TOP_ECO)/repair.stamp
	$(call layout_stage,mxu_top,flow/eco/repair.tcl,$(TOP_ECO),6_2_repair)

$(TOP_ECO)/finish.stamp: $(TOP_ECO)/6_2_repair.odb FORCE
	$(call content_stamp,$(TOP_ECO)/6_2_repair.def $(TOP_LAYOUT_COMMON) flow/eco/finish.tcl,$(ECO_SETTINGS))

$(TOP_ECO)/final.odb: $(TOP_ECO)/finish.stamp
	$(call layout_stage,mxu_top,flow/eco/finish.tcl,$(TOP_ECO),final)

eco-repair: $(TOP_ECO)/6_2_repair.odb
eco-final: $(TOP_ECO)/final.odb

.PHONY: eco-repair eco-final

# SYNTHESIS OF THE PATCHED RTL
# The changed top's own netlist is not made from it: it is the reference that
# the layout's netlist is compared with.
ECO_SYNTH := $(ECO)/mxu_top

$(ECO_SYNTH)/synth.stamp: $(ECO_SOURCES)/applied $(PART_LIBERTY) FORCE
	$(call content_stamp,$(ECO_TOP_RTL) tools/synth.tcl constraints/mxu_top.sdc $(PART_LIBERTY),$(KIT_SETTINGS) $(SYNTH_DONT_USE) $(SYNTH_VERSION))

$(ECO_SYNTH)/synth.v: private MACRO_LIBERTY := $(MACRO_LIBERTY) $(PART_LIBERTY)
$(ECO_SYNTH)/synth.v: private MACRO_LEFS := $(MACRO_LEFS) $(PART_LEF)
$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/synth.stamp
	$(call synthesize,mxu_top,$(ECO_TOP_RTL),constraints/mxu_top.sdc,$(ECO_SYNTH))

synth-eco: $(ECO_SYNTH)/synth.v

# GDS OF THE CHANGED TOP
$(TOP_ECO)/gds.stamp: $(TOP_ECO)/final.odb $(PART)/final.gds $(PART_FINAL_LEF) FORCE
	$(call content_stamp,$(TOP_ECO)/final.def $(PART)/final.gds flow/lib/gds.py,$(KLAYOUT_TECH) $(CELL_GDS) \
	  $(CELL_LEFS) $(MACRO_LEFS) $(PART_FINAL_LEF))

$(TOP_ECO)/final.gds: $(TOP_ECO)/gds.stamp
	$(call merge_block_gds,$(TOP_ECO)/final.def,$@,$(MACRO_LEFS) $(PART_FINAL_LEF),$(PART)/final.gds)

gds-eco: $(TOP_ECO)/final.gds

.PHONY: synth-eco gds-eco

# EQUIVALENCE
# The changed top's netlist against the patched RTL, with the partitions and
# SRAMs compared at their pins, scan held off and the scan outputs taken off
# both sides.
ECO_EQUIVALENCE := $(ECO)/equivalence

$(ECO)/equivalence.stamp: $(TOP_ECO)/final.odb $(ECO_SYNTH)/synth.v FORCE
	$(call content_stamp,$(TOP_ECO)/final.v $(ECO_TOP_RTL) $(PART_LIBERTY) tools/equivalence_job_top.yaml \
	  tools/equivalence_inputs.py,$(CELL_LIBERTY) $(MACRO_LIBERTY) $(EQUIVALENCE_VERSION))

$(ECO_EQUIVALENCE)/passed: private MACRO_LIBERTY := $(MACRO_LIBERTY) $(PART_LIBERTY)
$(ECO_EQUIVALENCE)/passed: $(ECO)/equivalence.stamp
	$(call equivalence_inputs,mxu_top,$(ECO_TOP_RTL),$(TOP_ECO)/final.v,$(ECO_SYNTH)/synth_stages,$(ECO_EQUIVALENCE),scan_out,clk ring_clk,tools/equivalence_job_top.yaml)
	$(call equivalence_check,$(ECO_EQUIVALENCE))
	@touch $@

equivalence-eco: $(ECO_EQUIVALENCE)/passed

.PHONY: equivalence-eco

# The bad input is release 1.1's routed netlist, without the change. The
# proof against the patched RTL must fail on it.
equivalence-eco-bad-input: private MACRO_LIBERTY := $(MACRO_LIBERTY) $(PART_LIBERTY)
equivalence-eco-bad-input: $(ECO_SYNTH)/synth.v $(TOP)/final.odb
	$(call equivalence_inputs,mxu_top,$(ECO_TOP_RTL),$(TOP)/final.v,$(ECO_SYNTH)/synth_stages,$(ECO)/equivalence_bad_input,scan_out,clk ring_clk,tools/equivalence_job_top.yaml)
	@! $(MAKE) --no-print-directory equivalence-eco-check FOLDER=$(ECO)/equivalence_bad_input \
	  || { echo "the netlist without the change passed"; exit 1; }
	@echo "bad input caught"

equivalence-eco-check:
	$(call equivalence_check,$(FOLDER))

.PHONY: equivalence-eco-bad-input equivalence-eco-check

# FOUR-STATE RESET OF THE PATCHED RTL
# The reset testbench on the patched copy: STATUS, bit 8 included, must be
# known and 0 after reset.
reset-x-eco: $(ECO_SOURCES)/applied
	@mkdir -p $(RESET_X)
	@sed 's#^\(-y \)\?rtl#\1$(ECO_SOURCES)/rtl#' tests/reset_x/rtl.f > $(RESET_X)/eco_rtl.f
	$(call simulate,$(RESET_X)/eco_rtl.f,reset_x_tb,$(RESET_X)/eco_rtl,)
	$(call reset_x_passed,$(RESET_X)/eco_rtl)

.PHONY: reset-x-eco
