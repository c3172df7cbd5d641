# RELEASE 1.3 METAL ECO
# The release 1.2 sources stay as they are, so the base rebuilds from them. The ECO's RTL,
# model, bench and bench-run changes are the patches in eco/, applied to a copy of rtl/, tb/,
# model/ and designs/ in build/eco/src. The ECO's design description names the copy.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/crb_top_eco.toml

.PHONY: eco-sources eco-config-check
eco-sources:
	@rm -rf $(ECO_SRC).next && mkdir -p $(ECO_SRC).next
	@cp -r rtl tb model designs $(ECO_SRC).next/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC).next < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO_SRC).next -name '*.orig' -delete
	@python3 -c 'import json, sys; d = json.load(open("$(ECO_SRC).next/designs/crb_top.json")); \
	  d["files"] = ["$(ECO_SRC)/" + f for f in d["files"]]; \
	  d["bench"]["files"] = ["$(ECO_SRC)/" + f for f in d["bench"]["files"]]; \
	  d["model"] = "$(ECO_SRC)/" + d["model"]; \
	  json.dump(d, open("$(ECO_SRC).next/crb_top.json", "w"), indent=2)'
	@mkdir -p $(ECO_SRC) && rsync -rc --delete $(ECO_SRC).next/ $(ECO_SRC)/ && rm -rf $(ECO_SRC).next
	@cmp -s $(ECO_SRC)/crb_top.json $(ECO_BUILD)/crb_top.json || cp $(ECO_SRC)/crb_top.json $(ECO_BUILD)/crb_top.json
	@echo "eco-sources: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# The committed configuration must be what the generator gives from the top's.
eco-config-check:
	@mkdir -p $(ECO_BUILD)
	python3 scripts/eco/eco_config.py signoff/crb_top.toml eco/crb_top_eco.toml.in $(ECO_BUILD)/crb_top_eco.toml
	diff $(ECO_CONFIG) $(ECO_BUILD)/crb_top_eco.toml

# SYNTHESIS OF THE PATCHED RTL
# The top's own synthesis, settings and all, on the patched copy. Its netlist is the
# reference that the equivalence check holds the patched layout to.
ECO_ORFS_HOME := $(CURDIR)/$(ECO_BUILD)/orfs
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/crb_top.json"))["files"]))' 2>/dev/null)

$(ECO_BUILD)/synth.key: eco-sources
	@{ sha256sum $(ECO_RTL) $(ECO_BUILD)/crb_top.json $(CRB_TOP_SDC) $(CRB_TOP_CONFIG); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.key
	rm -rf $(ECO_ORFS_HOME)
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(CRB_TOP_CONFIG) \
	  WORK_HOME=$(ECO_ORFS_HOME) NUM_CORES=$(CRB_TOP_CORES) VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_RTL))" \
	  $(ECO_ORFS_HOME)/results/ihp-sg13g2/crb_top/base/1_2_yosys.v > $(ECO_BUILD)/synth.log 2>&1
	cp $(ECO_ORFS_HOME)/results/ihp-sg13g2/crb_top/base/1_2_yosys.v $@

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth.v

# CANDIDATE SPARES
# Each spare assignment in eco/crb_top_candidates.txt is timed on the extracted base, setup at
# slow and hold at fast, before the chosen one goes into the patch.
ECO_CANDIDATES := $(ECO_BUILD)/candidates
ECO_CANDIDATE_RUN = CRB_ECO_CORNER=$(1) CRB_ECO_BASE=$(CRB_TOP_BUILD)/final.odb \
  CRB_ECO_SPEF=$(ECO_CANDIDATES)/crb_top.spef CRB_ECO_CANDIDATES=eco/crb_top_candidates.txt \
  CRB_ECO_REPORT=$(ECO_CANDIDATES)/$(1).txt openroad -no_init -no_splash -threads 2 -exit \
  flow/crb_top/eco_candidates.tcl > $(ECO_CANDIDATES)/$(1).log 2>&1

.PHONY: eco-candidates
eco-candidates:
	@mkdir -p $(ECO_CANDIDATES)
	MEASURE_ODB=$(CRB_TOP_BUILD)/final.odb MEASURE_VIEWS=$(ECO_CANDIDATES) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/measure/export.tcl > $(ECO_CANDIDATES)/export.log 2>&1
	@status=0; $(call ECO_CANDIDATE_RUN,slow) & slow=$$!; $(call ECO_CANDIDATE_RUN,fast) & fast=$$!; \
	  wait $$slow || status=1; wait $$fast || status=1; \
	  for corner in slow fast; do \
	    grep -q "^ECO CANDIDATES $$corner" $(ECO_CANDIDATES)/$$corner.log || { tail -n 5 $(ECO_CANDIDATES)/$$corner.log; status=1; }; \
	    echo "$$corner:"; cat $(ECO_CANDIDATES)/$$corner.txt; \
	  done; exit $$status

# ECO STAGE
# The patch goes onto the base's final database, whose netlist and abstract must first match
# release 1.2's hand-off. The changed nets are routed with every other wire held fixed
# (flow/crb_top/eco_route.py), in rounds: a neighbour whose wire blocks a changed pin joins the
# changed nets, and a net with an antenna fault is routed first on Metal2 and Metal3. The
# flow's own final report and GDS steps then run on the result as a flow variant of the top.
ECO_TOP_ODB := $(CRB_TOP_BUILD)/eco.odb
ECO_TOP_GDS := $(CRB_TOP_BUILD)/eco.gds
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_RESULTS := $(CRB_TOP_ORFS_HOME)/results/ihp-sg13g2/crb_top/eco
ECO_DRT_ITERATIONS ?= 16
ECO_ROUTE = openroad -python -no_init -no_splash -threads $(CRB_TOP_CORES) -exit flow/crb_top/eco_route.py
ECO_ENV = CRB_ECO_BASE=$(CRB_TOP_BUILD)/final.odb CRB_ECO_PATCH=eco/crb_top_patch.txt \
  CRB_ECO_NEIGHBOURS=eco/crb_top_neighbours.txt \
  CRB_ECO_UNROUTED=$(ECO_BUILD)/unrouted.odb CRB_ECO_NETS=$(ECO_BUILD)/nets.txt CRB_ECO_REPORTS=$(ECO_REPORTS) \
  CRB_ECO_ODB=$(ECO_BUILD)/route.odb CRB_ECO_DRT_ITER=$(ECO_DRT_ITERATIONS)

$(ECO_BUILD)/eco.key: crb_top-force
	@mkdir -p $(@D)
	@sha256sum eco/crb_top_patch.txt eco/crb_top_neighbours.txt eco/crb_top_lower.txt flow/crb_top/eco.tcl flow/crb_top/eco_patch.tcl flow/crb_top/eco_route.py \
	  flow/crb_top/eco_check.tcl $(CRB_TOP_BUILD)/final.odb $(CRB_PART_VIEW_DIR)/crb_part.gds | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi

$(ECO_TOP_ODB): $(ECO_BUILD)/eco.key
	$(MAKE) --no-print-directory eco-base-check
	rm -rf $(ECO_REPORTS) $(ECO_RESULTS) $(ECO_BUILD)/nets.txt* $(ECO_BUILD)/route_*.log $(ECO_BUILD)/route_lower.odb && mkdir -p $(ECO_REPORTS) $(ECO_RESULTS)
	$(ECO_ENV) openroad -no_init -no_splash -exit flow/crb_top/eco.tcl > $(ECO_BUILD)/eco.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/eco.log; exit 1; }
	@touch $(ECO_BUILD)/nets.txt.released; grep -v '^#' eco/crb_top_lower.txt > $(ECO_BUILD)/nets.txt.lower; \
	for round in 1 2 3 4 5 6; do \
	  if [ -s $(ECO_BUILD)/nets.txt.lower ]; then \
	    $(ECO_ENV) CRB_ECO_PHASE=lower CRB_ECO_ODB=$(ECO_BUILD)/route_lower.odb $(ECO_ROUTE) \
	      > $(ECO_BUILD)/route_$${round}_lower.log 2>&1; status=$$?; \
	    grep '^crb_top eco route' $(ECO_BUILD)/route_$${round}_lower.log; \
	    if [ $$status = 0 ]; then \
	      $(ECO_ENV) CRB_ECO_PHASE=rest CRB_ECO_UNROUTED=$(ECO_BUILD)/route_lower.odb $(ECO_ROUTE) \
	        > $(ECO_BUILD)/route_$$round.log 2>&1; status=$$?; \
	      grep '^crb_top eco route' $(ECO_BUILD)/route_$$round.log; \
	    fi; \
	  else \
	    $(ECO_ENV) $(ECO_ROUTE) > $(ECO_BUILD)/route_$$round.log 2>&1; status=$$?; \
	    grep '^crb_top eco route' $(ECO_BUILD)/route_$$round.log; \
	  fi; \
	  if [ $$status = 0 ]; then break; fi; \
	  if [ $$round = 6 ] || { [ $$status != 3 ] && [ $$status != 4 ]; }; then \
	    tail -n 5 $$(ls -t $(ECO_BUILD)/route_$$round*.log | head -n 1); exit 1; fi; \
	  if [ $$status = 3 ]; then cat $(ECO_BUILD)/nets.txt.blocking >> $(ECO_BUILD)/nets.txt.released; fi; \
	  if [ $$status = 4 ]; then cat $(ECO_BUILD)/nets.txt.antenna >> $(ECO_BUILD)/nets.txt.lower; fi; \
	done
	$(ECO_ENV) openroad -no_init -no_splash -exit flow/crb_top/eco_check.tcl > $(ECO_BUILD)/check.log 2>&1 \
	  || { tail -n 5 $(ECO_BUILD)/check.log; exit 1; }
	cp $(ECO_BUILD)/route.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(CRB_TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(CRB_TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds > $(ECO_BUILD)/final.log 2>&1
	cp $(ECO_RESULTS)/6_final.gds $(ECO_TOP_GDS)
	cp $(ECO_RESULTS)/6_final.odb $@

.PHONY: crb_top-eco
crb_top-eco: $(ECO_TOP_ODB)

# ECO BENCH
# The patched bench on the patched RTL, with coverage and mutants, as for the two levels.
.PHONY: eco-bench eco-mutants
eco-bench: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage --out build/signoff-bench/crb_top_eco

eco-mutants: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only mutants --out build/signoff-mutants/crb_top_eco

# The stage must refuse a spare that is taken or is not the cell that the patch names: the
# patch applied to the ECO's own database, whose spares are in use, and a copy of the patch
# that names the wrong master for one spare.
ECO_BAD := $(ECO_BUILD)/bad
.PHONY: eco-spares-bad
eco-spares-bad:
	@test -f $(ECO_TOP_ODB) || { echo "eco-spares-bad: no ECO database $(ECO_TOP_ODB)"; exit 1; }
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	! CRB_ECO_BASE=$(ECO_TOP_ODB) CRB_ECO_PATCH=eco/crb_top_patch.txt CRB_ECO_NEIGHBOURS=eco/crb_top_neighbours.txt \
	  CRB_ECO_NETS=$(ECO_BAD)/used_nets.txt \
	  CRB_ECO_UNROUTED=$(ECO_BAD)/used.odb openroad -no_init -no_splash -exit flow/crb_top/eco.tcl > $(ECO_BAD)/used.log 2>&1
	grep 'FLW-0120.*spare spare_x0y5_5 is in use' $(ECO_BAD)/used.log
	test ! -f $(ECO_BAD)/used.odb
	sed -f tests/cases/eco_patch/wrong_master.sed eco/crb_top_patch.txt > $(ECO_BAD)/wrong_master.txt
	! cmp -s eco/crb_top_patch.txt $(ECO_BAD)/wrong_master.txt
	! CRB_ECO_BASE=$(CRB_TOP_BUILD)/final.odb CRB_ECO_PATCH=$(ECO_BAD)/wrong_master.txt \
	  CRB_ECO_NEIGHBOURS=eco/crb_top_neighbours.txt CRB_ECO_NETS=$(ECO_BAD)/master_nets.txt \
	  CRB_ECO_UNROUTED=$(ECO_BAD)/master.odb openroad -no_init -no_splash -exit flow/crb_top/eco.tcl > $(ECO_BAD)/master.log 2>&1
	grep "FLW-0120.*$$(sed -n 's/^# expect //p' tests/cases/eco_patch/wrong_master.sed)" $(ECO_BAD)/master.log
	test ! -f $(ECO_BAD)/master.odb
	@echo "ECO SPARES BAD CASES PASS: a used spare and a wrong master were each refused"

# NEW PATHS
# The worst path through each net that the patch made, setup at slow and hold at fast in both
# modes, on the ECO's sign-off parasitics. Any negative slack fails the target.
ECO_PATHS := $(ECO_BUILD)/paths
.PHONY: eco-paths
eco-paths:
	@rm -rf $(ECO_PATHS) && mkdir -p $(ECO_PATHS)
	@for run in func:slow func:fast shift:slow shift:fast; do \
	  CRB_ECO_MODE=$${run%:*} CRB_ECO_CORNER=$${run#*:} CRB_ECO_ODB=$(ECO_TOP_ODB) CRB_ECO_SIGNOFF=$(SIGNOFF_BUILD)/crb_top_eco \
	    openroad -no_init -no_splash -threads 2 -exit flow/crb_top/eco_paths.tcl \
	    > $(ECO_PATHS)/$${run%:*}_$${run#*:}.log 2>&1 || { tail -n 5 $(ECO_PATHS)/$${run%:*}_$${run#*:}.log; exit 1; }; \
	done
	@grep -h '^ECO PATH' $(ECO_PATHS)/*.log | tee $(ECO_PATHS)/paths.txt
	@test $$(grep -c '^ECO PATH' $(ECO_PATHS)/paths.txt) -gt 0
	@if awk '$$6 ~ /^-/ { found = 1 } END { exit !found }' $(ECO_PATHS)/paths.txt; then \
	  echo "ECO PATHS FAIL: negative slack on a new path"; exit 1; fi
	@echo "ECO PATHS PASS: every new path meets setup at slow and hold at fast in both modes"

# The base read with the ECO's parasitics must stop the script, since its changed nets have
# no match.
.PHONY: eco-paths-bad
eco-paths-bad:
	@mkdir -p $(ECO_PATHS)
	! CRB_ECO_MODE=func CRB_ECO_CORNER=slow CRB_ECO_ODB=$(CRB_TOP_BUILD)/final.odb CRB_ECO_SIGNOFF=$(SIGNOFF_BUILD)/crb_top_eco \
	  openroad -no_init -no_splash -threads 2 -exit flow/crb_top/eco_paths.tcl > $(ECO_PATHS)/bad.log 2>&1
	grep 'parasitics of the ECO database read only in part' $(ECO_PATHS)/bad.log

# RESPONSES OUTSIDE VALID
# The patched register file answers OKAY, with read data 0, whenever the response's valid is
# low (proofs/eco_response.sv). The bad target runs the same proof on a copy whose read
# channel keeps its last response after the handshake, and passes only on a counterexample.
ECO_RESPONSE_BUILD := build/proofs/eco_response

.PHONY: eco-response-proof eco-response-proof-bad
eco-response-proof: eco-sources
	@rm -rf $(ECO_RESPONSE_BUILD)/patched && mkdir -p $(ECO_RESPONSE_BUILD)
	sby -f -d $(ECO_RESPONSE_BUILD)/patched proofs/eco_response.sby patched > $(ECO_RESPONSE_BUILD)/patched.log 2>&1; \
	echo "eco-response-proof: $$(cat $(ECO_RESPONSE_BUILD)/patched/status 2>/dev/null || echo no status)"; \
	grep -q '^PASS' $(ECO_RESPONSE_BUILD)/patched/status

eco-response-proof-bad: eco-sources
	@rm -rf $(ECO_RESPONSE_BUILD)/bad && mkdir -p $(ECO_RESPONSE_BUILD)/bad
	sed -f tests/cases/eco_response/keep_rresp.sed $(ECO_SRC)/rtl/crb_top_regs.sv > $(ECO_RESPONSE_BUILD)/bad/crb_top_regs.sv
	! cmp -s $(ECO_SRC)/rtl/crb_top_regs.sv $(ECO_RESPONSE_BUILD)/bad/crb_top_regs.sv
	sby -f -d $(ECO_RESPONSE_BUILD)/bad/run proofs/eco_response.sby bad > $(ECO_RESPONSE_BUILD)/bad.log 2>&1; \
	echo "eco-response-proof-bad: $$(cat $(ECO_RESPONSE_BUILD)/bad/run/status 2>/dev/null || echo no status)"; \
	grep -q '^FAIL' $(ECO_RESPONSE_BUILD)/bad/run/status
	@line=$$(grep -n 'assert(rvalid || rresp' proofs/eco_response.sv | cut -d: -f1); \
	grep "failed assertion .*eco_response.sv:$$line\." $(ECO_RESPONSE_BUILD)/bad.log | head -n 1; \
	grep -q "failed assertion .*eco_response.sv:$$line\." $(ECO_RESPONSE_BUILD)/bad.log
