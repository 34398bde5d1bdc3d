# TOP TARGETS
# The top's outline, partitions, channels, centre, pins, layers, Vt mix,
# scan chains and broadcast stages, on the placed top (check-top) and on the
# routed top (check-top-routed). check-top reads the layout as it stands and
# never starts a flow stage, and a missing file fails it.
TOP_DIR := $(TOP)
TARGET_REPORTS := $(BUILD)/checks/top_targets
PART_VT_DEF = $(firstword $(wildcard $(PART)/final.def) $(PART)/3_2_detail.def)
TOP_TARGET_INPUTS = --part-def $(PART_VT_DEF) \
  --setup flow/mxu_top/setup.tcl --outline flow/mxu_top/outline.tcl --lef $(CELL_LEFS) $(MACRO_LEFS) $(PART_LEF)

# top_targets FOLDER, STAGE, REPORT, OTHER OPTIONS
define top_targets
@mkdir -p $(TARGET_REPORTS)
@python3 scripts/check_top_targets.py --def $(1)/$(2).def --netlist $(1)/$(2).v --chains $(1)/scan_chains.tsv \
  $(TOP_TARGET_INPUTS) $(4) > $(3).part || { cat $(3).part; exit 1; }
@mv $(3).part $(3)
@echo "top targets of $(1)/$(2): $$(tail -n 1 $(3))"
endef

check-top:
	$(call top_targets,$(TOP_DIR),3_2_detail,$(TARGET_REPORTS)/3_2_detail.txt,)

# The routed top that is signed off, which the sign-off recipe builds first.
check-top-routed: $(SIGNED_TOP)/final.odb
	$(call top_targets,$(SIGNED_TOP),final,$(TARGET_REPORTS)/final.txt,--routed)

# Each bad input is a copy of the placed top's files with one target broken,
# and the check of that target must fail on it.
check-top-bad-inputs:
	@mkdir -p $(TARGET_REPORTS)
	@python3 scripts/check_top_targets.py --def $(TOP_DIR)/3_2_detail.def --netlist $(TOP_DIR)/3_2_detail.v \
	  --chains $(TOP_DIR)/scan_chains.tsv $(TOP_TARGET_INPUTS) --bad-inputs $(TARGET_REPORTS)/bad_inputs > $(TARGET_REPORTS)/bad_inputs.txt \
	  || { cat $(TARGET_REPORTS)/bad_inputs.txt; exit 1; }
	@tail -n 1 $(TARGET_REPORTS)/bad_inputs.txt

# FOUR-STATE RESET
# The top runs from unknown through the shortest resets, idle time and a
# ring read, as RTL, as the synthesized netlists of both levels, and as the
# netlists of the layouts, whose scan outputs come from the stitched chains.
# The netlist runs, like the target checks, take the files as they stand.
RESET_X := $(BUILD)/checks/reset_x
SIMULATION_THREADS := 2
KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
NETLIST_MODELS := $(RESET_X)/cells/asap7sc7p5t_L.v $(RESET_X)/cells/asap7sc7p5t_SL.v
TOP_LAYOUT_NETLIST = $(firstword $(wildcard $(SIGNED_TOP)/final.v) $(TOP_DIR)/3_2_detail.v)

# reset_x_passed WORK FOLDER
define reset_x_passed
@grep -h "^RESET-X " $(1)/run.log || true
@if [ "$$(cat $(1)/status)" != 0 ] || ! grep -q "^RESET-X PASS" $(1)/run.log; then \
  grep -h "ERROR\|FATAL" $(1)/run.log | head -n 20; echo "reset from unknown failed in $(1)"; exit 1; fi
endef

reset-x:
	$(call simulate,tests/reset_x/rtl.f,reset_x_tb,$(RESET_X)/rtl,)
	$(call reset_x_passed,$(RESET_X)/rtl)

# The kit's cell models are RVT only. The LVT and SLVT cells of the netlists
# have the same functions, so the models are copied under their names.
$(RESET_X)/cells/asap7sc7p5t_%.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	@test -n "$(KIT_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_MODELS) > $@

reset-x-netlist: $(NETLIST_MODELS)
	$(call simulate,tests/reset_x/netlist.f,reset_x_tb,$(RESET_X)/netlist,$(NETLIST_SIMULATION) \
	  $(SIGNED_TOP_SYNTH) $(PART)/synth.v $(NETLIST_MODELS))
	$(call reset_x_passed,$(RESET_X)/netlist)

reset-x-layout: $(NETLIST_MODELS)
	$(call simulate,tests/reset_x/netlist.f,reset_x_tb,$(RESET_X)/layout,$(NETLIST_SIMULATION) \
	  $(TOP_LAYOUT_NETLIST) $(PART)/final.v $(NETLIST_MODELS))
	$(call reset_x_passed,$(RESET_X)/layout)

# The bad input is a copy of the RTL whose result buffer occupancy in the
# partition has no reset. The run must fail and name the outputs that went
# unknown.
RESET_X_BAD := $(RESET_X)/bad_input

reset-x-bad-input:
	@rm -rf $(RESET_X_BAD)
	@mkdir -p $(RESET_X_BAD)
	@cp -r rtl $(RESET_X_BAD)/rtl
	@sed -i "/^ *row_count <= '0;$$/d" $(RESET_X_BAD)/rtl/part_results.sv
	@! cmp -s rtl/part_results.sv $(RESET_X_BAD)/rtl/part_results.sv || { echo "the bad input was not made"; exit 1; }
	@sed 's#^\(-y \)\?rtl#\1$(RESET_X_BAD)/rtl#' tests/reset_x/rtl.f > $(RESET_X_BAD)/rtl.f
	$(call simulate,$(RESET_X_BAD)/rtl.f,reset_x_tb,$(RESET_X_BAD)/run,)
	@grep -h "is unknown\|^RESET-X" $(RESET_X_BAD)/run/run.log
	@if [ "$$(cat $(RESET_X_BAD)/run/status)" = 0 ] || ! grep -q "^RESET-X FAIL" $(RESET_X_BAD)/run/run.log; then \
	  echo "the bad input was not caught"; exit 1; fi
	@echo "bad input caught"

# IR SPLIT
# The drops of the two levels add on each rail, and the rail may drop 3% of
# the supply in all. The reports are the sign-off runs' own.
IR_RAIL_LIMIT := 3.0
# A grade may take the partition's drop larger than its run gives.
IR_BLOCK_SCALE ?= 1.0

ir-split:
	python3 scripts/ir_split.py --block $(SIGNOFF_OUT)/$(SIGNOFF_RUN_mxu_part)/report.json \
	  --top $(SIGNOFF_OUT)/$(SIGNOFF_RUN_mxu_top)/report.json --limit $(IR_RAIL_LIMIT) --block-scale $(IR_BLOCK_SCALE)

# A rail over the limit and a drop that cannot be read must both fail.
ir-split-bad-inputs:
	@! python3 scripts/ir_split.py --block tests/ir_split/block.json --top tests/ir_split/top.json \
	  --limit $(IR_RAIL_LIMIT) || { echo "the rail over the limit passed"; exit 1; }
	@! python3 scripts/ir_split.py --block tests/ir_split/block.json --top tests/ir_split/unread.json \
	  --limit $(IR_RAIL_LIMIT) || { echo "the unread drop passed"; exit 1; }
	@echo "ir split bad inputs: both failed, as they must"

.PHONY: ir-split ir-split-bad-inputs check-top check-top-routed check-top-bad-inputs reset-x reset-x-netlist reset-x-layout reset-x-bad-input

# METASTABILITY
# tau and the window of the synchronisers' first-stage flops, from the kit's
# transistor netlist at SS in the circuit simulator (about 20 minutes), and
# each synchroniser's MTBF from the settling times of both routed tops. The
# results stand in runs/metastability. It runs outside CI.
KIT_ROOT ?= $(PDK_ROOT)/asap7
METASTABILITY := $(BUILD)/metastability
METASTABILITY_CELLS := SDFHx1_ASAP7_75t_L SDFHx3_ASAP7_75t_L

metastability:
	@mkdir -p $(METASTABILITY)
	@for cell in $(METASTABILITY_CELLS); do \
	  python3 scripts/metastability/flop_deck.py --netlist $(KIT_ROOT)/netlist/asap7sc7p5t_28_L.sp --cell $$cell \
	    --out $(METASTABILITY)/$$cell.sp || exit 1; \
	  { echo "# Generated by make metastability (scripts/metastability/metastability.py on the kit's netlist at SS); do not edit."; \
	    python3 scripts/metastability/metastability.py --cell $$cell --cell-deck $(METASTABILITY)/$$cell.sp \
	    --models $(KIT_ROOT)/models/ngspice/7nm_SS.pm --osdi $(KIT_ROOT)/models/osdi/bsimcmg.osdi \
	    --work $(METASTABILITY)/work_$$cell --workers 3 --reltol 1e-5; } > $(METASTABILITY)/$$cell.txt || exit 1; \
	  cp $(METASTABILITY)/$$cell.txt runs/metastability/; done

mtbf: sync-settling
	$(MAKE) --no-print-directory GRADE=900 sync-settling
	@{ echo "# Generated by make mtbf (scripts/metastability/mtbf.py); do not edit."; \
	  python3 scripts/metastability/mtbf.py --table release_1.2=$(SIGNED_TOP)/sync_settling.txt \
	  --table grade_900=build/g900/mxu_top/sync_settling.txt --flops runs/metastability; } > runs/metastability/mtbf.txt.part
	@mv runs/metastability/mtbf.txt.part runs/metastability/mtbf.txt
	@cat runs/metastability/mtbf.txt

.PHONY: metastability mtbf
