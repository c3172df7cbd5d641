SIGNOFF ?= signoff
PYTHON ?= python3
export NUM_CORES ?= 8

.PHONY: all lint model-test cases cases-check bench bench-part mutants early ci signoff handoff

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

# The committed cases must be what the generator gives today. Other files in tests/cases are
# written by hand.
cases-check:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py --out build/cases-check
	for case in $$(ls build/cases-check); do diff -r -q tests/cases/$$case build/cases-check/$$case || exit 1; done

# SIGN-OFF, SHORT GROUPS
# Coverage runs from RTL freeze on.
bench:
	$(SIGNOFF) run signoff/crb_top.toml --only lock,design,bench,coverage --out build/signoff-bench/crb_top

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
	$(MAKE) crb_part-early crb_part-placed-checks crb_part-check crb_part-check-bad crb_part-check-spares-bad
	$(MAKE) crb_part-scan-shift crb_part-scan-shift-broken
	$(MAKE) crb_top-synth
	$(MAKE) crb_top-early

# FULL SIGN-OFF
# Both levels from a clean build to GDS, then every check of the sign-off command and the
# project's own scripts. It takes hours and runs outside CI. The two sign-off runs go side by
# side with the scripts, and every verdict is collected before the target fails, so that one
# run shows every miss. SIGNOFF_ARGS can add --record.
SIGNOFF_BUILD := build/signoff
SIGNOFF_FAILED := $(SIGNOFF_BUILD)/failed.txt
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 6
SIGNOFF_SCRIPTS := crb_part-check crb_top-spare-check crb_top-spare-check-bad scan-shift measure-reset \
  measure-reset-netlist measure-clock measure-clock-part measure-flat measure-power

.PHONY: signoff signoff-levels signoff-scripts
signoff:
	rm -rf build/crb_part build/crb_top build/scan build/measure $(SIGNOFF_BUILD)
	$(MAKE) crb_part-final
	$(MAKE) crb_part-views
	$(MAKE) crb_top-final
	@mkdir -p $(SIGNOFF_BUILD) && touch $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory signoff-levels & levels=$$!; \
	$(MAKE) --no-print-directory signoff-scripts; wait $$levels; \
	if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: FAIL:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi; \
	echo "make signoff: PASS, both levels signed off and every own script passed"

signoff-levels:
	@for level in crb_part crb_top; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_BUILD)/$$level $(SIGNOFF_ARGS) \
	    > $(SIGNOFF_BUILD)/$$level.log 2>&1; \
	  tail -n 1 $(SIGNOFF_BUILD)/$$level.log; \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_BUILD)/$$level.log || echo $$level >> $(SIGNOFF_FAILED); \
	done

signoff-scripts:
	@for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$target || echo $$target >> $(SIGNOFF_FAILED); \
	done

# LAYOUT PICTURES
# runs/crb_part.png and runs/crb_top.png are generated here from the final GDS of each level.
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: pictures
pictures:
	$(PYTHON_EXE) scripts/pictures/layout_png.py build/crb_part/final.gds runs/crb_part.png 500 $(LAYER_PROPERTIES)
	$(PYTHON_EXE) scripts/pictures/layout_png.py build/crb_top/final.gds runs/crb_top.png 1200 $(LAYER_PROPERTIES)

# HAND-OFF VIEWS
# SPEF per corner is the sign-off run's own extraction, so make signoff must have run on the
# same databases.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

handoff: crb_part-final crb_top-final crb_part-views crb_top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/crb_part $(HANDOFF)/crb_top
	cp build/crb_part/final.gds $(HANDOFF)/crb_part/crb_part.gds
	cp build/crb_part/views/crb_part.lef build/crb_part/views/crb_part_*.lib $(HANDOFF)/crb_part/
	cp build/crb_top/final.gds $(HANDOFF)/crb_top/crb_top.gds
	cp build/crb_top/views/* $(HANDOFF)/crb_top/
	cp build/crb_part/orfs/results/ihp-sg13g2/crb_part/base/6_final.v $(HANDOFF)/crb_part/crb_part.v
	cp build/crb_top/orfs/results/ihp-sg13g2/crb_top/base/6_final.v $(HANDOFF)/crb_top/crb_top.v
	for level in crb_part crb_top; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(SIGNOFF_BUILD)/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
	  done; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc constraints/$${level}_ports.sdc $(HANDOFF)/$$level/; \
	done
	cd $(HANDOFF) && find . -type f ! -name manifest.txt | sort | xargs sha256sum > manifest.txt
