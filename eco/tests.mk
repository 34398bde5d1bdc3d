# RELEASE 1.2 CASES
# The patched model runs from its copy and reads and writes the repository's
# own case folders.
ECO_CASES := $(CURDIR)/tests/cases

cases-eco: $(ECO_SOURCES)/applied
	cd $(ECO_SOURCES) && python3 -m model.cases --out $(ECO_CASES) nonfinite

model-check-eco: $(ECO_SOURCES)/applied
	cd $(ECO_SOURCES) && python3 -m model.cases --out $(ECO_CASES) --check

.PHONY: cases-eco model-check-eco
