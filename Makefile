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

# MUTANT PROOFS
# Each survivor that no test can reach is proved equivalent on its unit, a miter of the
# original and a copy that proofs/mutate.tcl writes into build/. The bad targets run the
# same proofs on mutants that the bench catches, and each of them must end in FAIL with a
# counterexample, also without the induction invariants (task suffix _ports), so that a
# port assertion is seen to fail. Entries are UNIT:MUTANT, the sby file and its task.
PROOF_BUILD := build/proofs
MUTANT_PROOFS := scheduler:part101 queue:part110 sequencer:top110
MUTANT_PROOFS_BAD := scheduler:part91 scheduler:part91_ports queue:part30 queue:part30_ports \
  sequencer:top1 sequencer:top1_ports

.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs:
	@rm -rf $(PROOF_BUILD)/pass && mkdir -p $(PROOF_BUILD)/pass
	@failed=""; for proof in $(MUTANT_PROOFS); do \
	  unit=$${proof%%:*}; mutant=$${proof#*:}; \
	  tclsh proofs/mutate.tcl $$mutant $(PROOF_BUILD)/rtl/$$mutant || exit 1; \
	  sby -f -d $(PROOF_BUILD)/pass/$$mutant proofs/$$unit.sby $$mutant > $(PROOF_BUILD)/pass/$$mutant.log 2>&1; \
	  echo "$$unit $$mutant: $$(cat $(PROOF_BUILD)/pass/$$mutant/status 2>/dev/null || echo no status)"; \
	  grep -q '^PASS' $(PROOF_BUILD)/pass/$$mutant/status 2>/dev/null || failed="$$failed $$mutant"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant-proofs: FAIL:$$failed"; exit 1; fi; \
	echo "mutant-proofs: PASS"

mutant-proofs-bad:
	@rm -rf $(PROOF_BUILD)/bad && mkdir -p $(PROOF_BUILD)/bad
	@failed=""; for proof in $(MUTANT_PROOFS_BAD); do \
	  unit=$${proof%%:*}; mutant=$${proof#*:}; \
	  tclsh proofs/mutate.tcl $${mutant%_ports} $(PROOF_BUILD)/rtl/$${mutant%_ports} || exit 1; \
	  sby -f -d $(PROOF_BUILD)/bad/$$mutant proofs/$$unit.sby $$mutant > $(PROOF_BUILD)/bad/$$mutant.log 2>&1; \
	  echo "$$unit $$mutant: $$(cat $(PROOF_BUILD)/bad/$$mutant/status 2>/dev/null || echo no status)"; \
	  grep -q '^FAIL' $(PROOF_BUILD)/bad/$$mutant/status 2>/dev/null || failed="$$failed $$mutant"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant-proofs-bad: FAIL, no counterexample for:$$failed"; exit 1; fi; \
	echo "mutant-proofs-bad: PASS, every bad mutant gave a counterexample"

# RESPONSES OUTSIDE VALID
# The register file answers OKAY, with read data 0, whenever the response's valid is low
# (proofs/response.sv). The bad target runs the same proof on a copy whose read channel keeps
# its last response after the handshake, and passes only on a counterexample.
RESPONSE_BUILD := build/proofs/response

.PHONY: response-proof response-proof-bad
response-proof:
	@rm -rf $(RESPONSE_BUILD)/rtl && mkdir -p $(RESPONSE_BUILD)
	sby -f -d $(RESPONSE_BUILD)/rtl proofs/response.sby rtl > $(RESPONSE_BUILD)/rtl.log 2>&1; \
	echo "response-proof: $$(cat $(RESPONSE_BUILD)/rtl/status 2>/dev/null || echo no status)"; \
	grep -q '^PASS' $(RESPONSE_BUILD)/rtl/status

response-proof-bad:
	@rm -rf $(RESPONSE_BUILD)/bad && mkdir -p $(RESPONSE_BUILD)/bad
	sed -f tests/cases/response/keep_rresp.sed rtl/crb_top_regs.sv > $(RESPONSE_BUILD)/bad/crb_top_regs.sv
	! cmp -s rtl/crb_top_regs.sv $(RESPONSE_BUILD)/bad/crb_top_regs.sv
	sby -f -d $(RESPONSE_BUILD)/bad/run proofs/response.sby bad > $(RESPONSE_BUILD)/bad.log 2>&1; \
	echo "response-proof-bad: $$(cat $(RESPONSE_BUILD)/bad/run/status 2>/dev/null || echo no status)"; \
	grep -q '^FAIL' $(RESPONSE_BUILD)/bad/run/status
	@line=$$(grep -n 'assert(rvalid || rresp' proofs/response.sv | cut -d: -f1); \
	grep "failed assertion .*response.sv:$$line\." $(RESPONSE_BUILD)/bad.log | head -n 1; \
	grep -q "failed assertion .*response.sv:$$line\." $(RESPONSE_BUILD)/bad.log

# CONTINUOUS INTEGRATION
# Each level's constraints are held to the limits on the placed partition and on the top's
# synthesized netlist. The partition's flow stops after placement, where the floorplan and
# scan check reads the database and a copy with planted faults must fail it.
early: crb_part-early crb_top-early

ci: model-test cases-check
	$(MAKE) bench bench-part mutants mutant-proofs mutant-proofs-bad
	$(MAKE) response-proof response-proof-bad
	$(MAKE) crb_part-place
	$(MAKE) crb_part-early crb_part-placed-checks crb_part-check crb_part-check-bad crb_part-check-spares-bad
	$(MAKE) kit-views-check kit-views-check-bad antenna-strict-bad
	$(MAKE) crb_part-scan-shift crb_part-scan-shift-broken
	$(MAKE) crb_top-synth
	$(MAKE) crb_top-early

# KIT VIEWS
# Every cell view that the flows and the sign-off configurations name is the kit's own,
# revision 0.1.4, and the project's scripts name none from the flow's platform folder. The bad
# target runs the check on copies of the partition's configurations edited to name the
# platform folder, and passes only when the check fails on them.
KIT_VIEWS := build/kit-views
KIT_VIEWS_SCAN := $(wildcard Makefile flow/*.mk flow/*.tcl flow/*/*.tcl flow/*/config.mk \
  scripts/*.py scripts/*.tcl scripts/*/*.tcl scripts/*/*.sh scripts/*/*.py)
.PHONY: kit-views-check kit-views-check-bad
kit-views-check:
	@mkdir -p $(KIT_VIEWS)
	@$(PYTHON) scripts/kit_views_check.py --flow flow/crb_part/config.mk flow/crb_top/config.mk \
	  --signoff signoff/crb_part.toml signoff/crb_top.toml --scan $(KIT_VIEWS_SCAN) \
	  > $(KIT_VIEWS)/check.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|ERROR|KIT VIEWS)' $(KIT_VIEWS)/check.log; exit $$status

kit-views-check-bad:
	@mkdir -p $(KIT_VIEWS)/bad
	sed -f tests/cases/kit_views/platform.sed flow/crb_part/config.mk > $(KIT_VIEWS)/bad/config.mk
	sed -f tests/cases/kit_views/platform.sed signoff/crb_part.toml > $(KIT_VIEWS)/bad/crb_part.toml
	! cmp -s flow/crb_part/config.mk $(KIT_VIEWS)/bad/config.mk
	! cmp -s signoff/crb_part.toml $(KIT_VIEWS)/bad/crb_part.toml
	! $(PYTHON) scripts/kit_views_check.py --flow $(KIT_VIEWS)/bad/config.mk \
	  --signoff $(KIT_VIEWS)/bad/crb_part.toml > $(KIT_VIEWS)/bad/check.log 2>&1
	grep -c "is not under the kit's folder" $(KIT_VIEWS)/bad/check.log
	grep -q '^FAIL $(KIT_VIEWS)/bad/config.mk TECH_LEF: .* is not under the kit' $(KIT_VIEWS)/bad/check.log
	grep -q '^FAIL $(KIT_VIEWS)/bad/crb_part.toml corner fast_1p32V_m40C: .* is not under the kit' $(KIT_VIEWS)/bad/check.log
	grep -q '^FAIL $(KIT_VIEWS)/bad/crb_part.toml \[platform\] netlist: .* is not under the kit' $(KIT_VIEWS)/bad/check.log
	grep -q '^KIT VIEWS CHECK FAIL: [0-9]* findings' $(KIT_VIEWS)/bad/check.log

# FULL SIGN-OFF
# Both levels from a clean build to GDS, then every check of the sign-off command and the
# project's own scripts, then the hand-off files with their SDC check, which read the sign-off
# run's parasitics, and the bad cases of the view checks. It takes hours and runs outside CI.
# The sign-off runs go side by side with the scripts, and every verdict is collected before
# the target fails, so that one run shows every miss. Flat timing reads the sign-off
# parasitics, so it runs after the sign-off runs. SIGNOFF_ARGS can add --record.
SIGNOFF_BUILD := build/signoff
SIGNOFF_FAILED := $(SIGNOFF_BUILD)/failed.txt
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 6
SIGNOFF_SCRIPTS := crb_part-check crb_top-spare-check crb_top-spare-check-bad scan-shift measure-reset \
  measure-reset-netlist measure-clock measure-clock-part measure-power measure-part-pins \
  measure-views-check
SIGNOFF_CHECKS := measure-flat measure-flat-part measure-flat-bad measure-flat-part-bad \
  handoff handoff-sdc-check handoff-sdc-check-bad measure-views-check-bad measure-clock-bad \
  measure-part-pins-bad dateless-digest-check antenna-strict antenna-strict-bad response-proof \
  response-proof-bad

.PHONY: signoff signoff-levels signoff-scripts
signoff:
	rm -rf build/crb_part build/crb_top build/scan build/measure build/digest build/handoff* $(SIGNOFF_BUILD)
	$(MAKE) crb_part-final
	$(MAKE) crb_part-views
	$(MAKE) crb_top-final
	$(MAKE) crb_top-views
	@mkdir -p $(SIGNOFF_BUILD) && touch $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory signoff-levels & levels=$$!; \
	$(MAKE) --no-print-directory signoff-scripts; wait $$levels; \
	for target in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || echo $$target >> $(SIGNOFF_FAILED); \
	done; \
	if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: FAIL:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi; \
	echo "make signoff: PASS, both levels signed off and every own script passed"

# The partition runs first, since the top's configuration reads its verdict (check levels).
SIGNOFF_LEVEL = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_BUILD)/$(1) $(SIGNOFF_ARGS) \
  > $(SIGNOFF_BUILD)/$(1).log 2>&1; tail -n 1 $(SIGNOFF_BUILD)/$(1).log; \
  grep -q '^SIGNOFF PASS' $(SIGNOFF_BUILD)/$(1).log || echo $(1) >> $(SIGNOFF_FAILED)

signoff-levels:
	@$(call SIGNOFF_LEVEL,crb_part)
	@$(call SIGNOFF_LEVEL,crb_top)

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
HANDOFF_LOGS := build/handoff-logs
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_JOBS ?= 4
HANDOFF_RUNS := $(foreach level,crb_part crb_top,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(level)/$(level)_$(mode)_$(corner))))

# The top's files follow its views (CRB_TOP_VIEW_DB, CRB_TOP_VIEW_DIR). HANDOFF_BUILD lists
# what is made first.
HANDOFF_BUILD ?= crb_part-final crb_top-final crb_part-views crb_top-views
HANDOFF_TOP_GDS ?= $(CRB_TOP_VIEW_DB:.odb=.gds)

.PHONY: handoff handoff-sdc handoff-sdc-check handoff-sdc-check-bad
handoff: $(HANDOFF_BUILD)
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF)/crb_part $(HANDOFF)/crb_top $(HANDOFF_LOGS)
	cp build/crb_part/final.gds $(HANDOFF)/crb_part/crb_part.gds
	cp build/crb_part/views/crb_part.lef build/crb_part/views/crb_part_*.lib $(HANDOFF)/crb_part/
	cp $(HANDOFF_TOP_GDS) $(HANDOFF)/crb_top/crb_top.gds
	cp $(CRB_TOP_VIEW_DIR)/* $(HANDOFF)/crb_top/
	for level in crb_part crb_top; do \
	  database=build/crb_part/final.odb; [ $$level = crb_part ] || database=$(CRB_TOP_VIEW_DB); \
	  HANDOFF_ODB=$$database HANDOFF_NETLIST=$(HANDOFF)/$$level/$$level.v \
	    openroad -no_init -no_splash -threads 1 -exit scripts/handoff/netlist.tcl \
	    > $(HANDOFF_LOGS)/$${level}_netlist.log 2>&1 || exit 1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(SIGNOFF_BUILD)/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
	  done; \
	done
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-sdc
	cd $(HANDOFF) && find . -type f ! -name manifest.txt | sort | xargs sha256sum > manifest.txt && find . -type f \( -name '*.gds' -o -name '*.spef' \) | sort | xargs $(PYTHON) $(CURDIR)/scripts/eco/dateless_digest.py > manifest-dateless.txt

# SDC PER MODE AND CORNER
# Each file is the project's SDC with the port file written in and the reference pin that
# at_mean_arrival picks in a session set up as the sign-off timing, one session per file.
handoff-sdc: $(addprefix $(HANDOFF)/,$(addsuffix .sdc,$(HANDOFF_RUNS)))

$(HANDOFF)/%.sdc: scripts/handoff/sdc_write.tcl $(wildcard constraints/crb_*_func.sdc constraints/crb_*_shift.sdc constraints/crb_*_ports.sdc)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_SDC=$@ HANDOFF_TOP_ODB=$(CRB_TOP_VIEW_DB) HANDOFF_SIGNOFF=$(SIGNOFF_BUILD) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff/sdc_write.tcl \
	  > $(HANDOFF_LOGS)/$(notdir $*).log 2>&1 || { tail -n 5 $(HANDOFF_LOGS)/$(notdir $*).log; rm -f $@; exit 1; }

# HAND-OFF SDC CHECK
# Each mode and corner is timed in a plain OpenSTA session from the hand-off files alone and
# held to the sign-off run's worst slack of every path group. The cell libraries are the
# kit's (revision 0.1.4), which the flow and the sign-off timing read. A log without its PASS
# line counts as failed.
HANDOFF_CHECK := build/handoff-check
HANDOFF_CELL_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
HANDOFF_CHECK_RUN = HANDOFF_CHECK_SDC=$(1) HANDOFF_DIR=$(HANDOFF) SIGNOFF_DIR=$(SIGNOFF_BUILD) \
  HANDOFF_CELL_LIBS=$(HANDOFF_CELL_LIBS) TMPDIR=/tmp sta -no_init -exit scripts/handoff/sdc_check.tcl

handoff-sdc-check:
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	echo $(HANDOFF_RUNS) | tr ' ' '\n' | xargs -P $(HANDOFF_JOBS) -I RUN sh -c \
	  '$(call HANDOFF_CHECK_RUN,$(HANDOFF)/RUN.sdc) > $(HANDOFF_CHECK)/$$(basename RUN).log 2>&1' || true
	@printf 'ROW %-8s %-6s %-16s %-6s %-20s %10s %10s %8s\n' level mode corner check group signoff handoff 'diff (ps)'; \
	status=0; for run in $(HANDOFF_RUNS); do \
	  log=$(HANDOFF_CHECK)/$$(basename $$run).log; \
	  grep -E '^(ROW|FAIL|ENDPOINTS)' $$log; \
	  grep -q '^HANDOFF SDC CHECK PASS' $$log || { echo "FAIL $$run"; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "HANDOFF SDC CHECK PASS"; else echo "HANDOFF SDC CHECK FAIL"; fi; exit $$status

# Each case in tests/cases/handoff_sdc edits one line of a copy of one hand-off SDC. The
# check must fail on every copy with its own verdict and the failure that the case expects.
HANDOFF_BAD := build/handoff-check-bad
HANDOFF_BAD_RUN := crb_top/crb_top_func_slow_1p08V_125C

handoff-sdc-check-bad:
	rm -rf $(HANDOFF_BAD)
	@status=0; for case in tests/cases/handoff_sdc/*.sed; do \
	  name=$$(basename $$case .sed); folder=$(HANDOFF_BAD)/$$name; mkdir -p $$folder; \
	  sdc=$$folder/$(notdir $(HANDOFF_BAD_RUN)).sdc; \
	  sed -f $$case $(HANDOFF)/$(HANDOFF_BAD_RUN).sdc > $$sdc; \
	  expect=$$(sed -n 's/^# expect //p' $$case); \
	  $(call HANDOFF_CHECK_RUN,$$sdc) > $$folder/check.log 2>&1; \
	  echo "$$name: $$(grep '^FAIL' $$folder/check.log | head -n 3 | tr '\n' ' ')"; \
	  if [ $$(diff $(HANDOFF)/$(HANDOFF_BAD_RUN).sdc $$sdc | grep -c '^[<>]') -lt 1 ] || [ -z "$$expect" ] || \
	    ! grep -q '^HANDOFF SDC CHECK FAIL' $$folder/check.log || ! grep -q "^FAIL .*$$expect" $$folder/check.log; then \
	    echo "$$name: not caught as expected"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "HANDOFF SDC CHECK BAD CASES PASS"; else echo "HANDOFF SDC CHECK BAD CASES FAIL"; fi; exit $$status
