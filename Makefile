SIGNOFF ?= signoff
PYTHON ?= python3
export NUM_CORES ?= 8

.PHONY: all lint model-test cases cases-check bench bench-part mutants early ci signoff clean-signoff

all: ci

-include flow/*.mk

# RTL AND MODEL
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/crb_top.json"))["files"]))')

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module crb_top \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  -DFUNCTIONAL $(RTL_FILES)

model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# The committed cases must be what the generator gives today.
cases-check:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py --out build/cases-check
	diff -r -q -x README.rst tests/cases build/cases-check

# SIGN-OFF, SHORT GROUPS
bench:
	$(SIGNOFF) run signoff/crb_top.toml --only lock,design,bench --out build/signoff-bench/crb_top

bench-part:
	$(SIGNOFF) run signoff/crb_part.toml --only lock,design,bench --out build/signoff-bench/crb_part

# The mutants are placed in every module of both levels, so the top's bench judges them once.
mutants:
	$(SIGNOFF) run signoff/crb_top.toml --only mutants --out build/signoff-mutants/crb_top

# CONTINUOUS INTEGRATION
# Each level's constraints are held to the limits on the placed partition and on the top's
# synthesized netlist. The partition's flow stops after placement, where the floorplan and
# scan check reads the database and a copy with planted faults must fail it.
early: crb_part-early crb_top-early

ci: model-test cases-check
	$(MAKE) bench bench-part mutants
	$(MAKE) crb_part-place
	$(MAKE) crb_part-early crb_part-check crb_part-check-bad
	$(MAKE) crb_top-synth
	$(MAKE) crb_top-early
