# CHECKS
# The project's test command is `make test`: the model's own checks, the
# sign-off command's function checks at both levels (mutants included), the
# four-state reset simulation, the flow through global placement of the
# partition with its equivalence and target checks, and the early sign-off
# checks of both levels.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES := 8

model-check:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py
	python3 -m model.cases --check

function-part:
	signoff run signoff/mxu_part.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/mxu_part.function

function-top:
	signoff run signoff/mxu_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/mxu_top.function

# The partition is judged on the database that CI placed, the top on its
# synthesized netlist, since CI does not place the top.
early-part: $(PART)/3_1_global.odb
	signoff run signoff/mxu_part.toml --early $(PART)/3_1_global.def -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/mxu_part.early

early-top: $(BUILD)/mxu_top/synth.v views-part
	signoff run signoff/mxu_top.toml --early $(BUILD)/mxu_top/synth.v -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/mxu_top.early

test: model-check function-part function-top reset-x ci early-part early-top
	@echo "checks: 7 passed, 0 failed"

.PHONY: model-check function-part function-top early-part early-top test

# SIGN-OFF
# Every level from the checkout to GDS, the sign-off command on each, the
# partition first because the top's levels check reads its run, and the
# project's own scripts. It runs outside CI; its failures are the next work.
signoff: gds-part views-part gds-top timing-part timing-top check-part check-top \
  scan-shift-part scan-shift-top reset-x reset-x-netlist flat-timing
	signoff run signoff/mxu_part.toml -j $(SIGNOFF_CORES)
	signoff run signoff/mxu_top.toml -j $(SIGNOFF_CORES)

.PHONY: signoff
