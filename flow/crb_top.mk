# TOP FLOW
# Each stage keeps its database under build/crb_top. A stage reruns when the content of its
# inputs changes (its key file) or when the stage before it was rebuilt.
CRB_TOP_BUILD := build/crb_top
CRB_TOP_CONFIG := flow/crb_top/config.mk
CRB_TOP_CORES ?= 8
CRB_TOP_ORFS_HOME := $(CURDIR)/$(CRB_TOP_BUILD)/orfs
CRB_TOP_RESULTS := $(CRB_TOP_ORFS_HOME)/results/ihp-sg13g2/crb_top/base
CRB_TOP_ORFS := TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(CRB_TOP_CONFIG) WORK_HOME=$(CRB_TOP_ORFS_HOME) NUM_CORES=$(CRB_TOP_CORES)
CRB_TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/crb_top.json"))["files"]))' 2>/dev/null)
CRB_TOP_SDC := $(wildcard constraints/crb_top_*.sdc)
CRB_PART_VIEW_DIR := build/crb_part/views
CRB_PART_VIEW_FILES := $(addprefix $(CRB_PART_VIEW_DIR)/,crb_part.lef crb_part_slow.lib crb_part_fast_early.lib)

# A key is the hash of the stage's files and of its sections of the configuration. It is
# rewritten only when that hash changes, so its date marks the last real change.
define crb_top_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) /dev/null; for section in $(2); do \
	  awk -v section="# $$section" '/^# [A-Z]+$$/ { on = ($$0 == section) } on' $(CRB_TOP_CONFIG); \
	done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: crb_top-force
crb_top-force:

$(CRB_TOP_BUILD)/synth.key: crb_top-force
	$(call crb_top_key,$(CRB_TOP_RTL) designs/crb_top.json $(CRB_TOP_SDC),DESIGN MACROS KIT CORNERS SYNTHESIS)

$(CRB_TOP_BUILD)/floorplan.key: crb_top-force crb_part-views
	$(call crb_top_key,$(CRB_PART_VIEW_FILES) $(addprefix flow/crb_top/,outline.tcl frame.tcl tracks.tcl \
	  fastroute.tcl pins.tcl macros.tcl rows.tcl strip.tcl clock_cells.tcl pdn.tcl straps.tcl) \
	  flow/crb_part/scan_replace.tcl,MACROS FLOORPLAN ROUTING)

$(CRB_TOP_BUILD)/place.key: crb_top-force
	$(call crb_top_key,flow/post_global_place.tcl flow/scan/stitch.tcl flow/spares.tcl \
	  flow/spare_tiles.tcl,PLACEMENT)

$(CRB_TOP_BUILD)/cts.key: crb_top-force
	$(call crb_top_key,$(addprefix flow/crb_top/,trunk.tcl post_cts.tcl clock_cells.tcl) flow/rc_corners.tcl flow/clock_gate_roots.tcl flow/clock_far_sinks.tcl flow/scan/shift_hold.tcl,CTS)

$(CRB_TOP_BUILD)/route.key: crb_top-force
	$(call crb_top_key,$(addprefix flow/crb_top/,route_setup.tcl antennas.tcl post_global_route.tcl) flow/rc_corners.tcl,ROUTING ANTENNAS)

$(CRB_TOP_BUILD)/final.key: crb_top-force
	$(call crb_top_key,,FINISH)

# STAGES
# Synthesis needs no partition views, since the partitions stay black boxes. The views are
# first read when the netlist is linked, at the start of the floorplan.
$(CRB_TOP_BUILD)/synth.v: $(CRB_TOP_BUILD)/synth.key
	rm -rf $(CRB_TOP_ORFS_HOME)
	$(CRB_TOP_ORFS) $(CRB_TOP_RESULTS)/1_2_yosys.v > $(CRB_TOP_BUILD)/synth.log 2>&1
	cp $(CRB_TOP_RESULTS)/1_2_yosys.v $@

$(CRB_TOP_BUILD)/floorplan.odb: $(CRB_TOP_BUILD)/synth.v $(CRB_TOP_BUILD)/floorplan.key
	$(CRB_TOP_ORFS) do-1_synth do-floorplan > $(CRB_TOP_BUILD)/floorplan.log 2>&1
	cp $(CRB_TOP_RESULTS)/2_floorplan.odb $@

$(CRB_TOP_BUILD)/place.odb: $(CRB_TOP_BUILD)/floorplan.odb $(CRB_TOP_BUILD)/place.key
	$(CRB_TOP_ORFS) do-place > $(CRB_TOP_BUILD)/place.log 2>&1
	cp $(CRB_TOP_RESULTS)/3_place.sdc $(CRB_TOP_BUILD)/place.sdc
	cp $(CRB_TOP_RESULTS)/3_place.odb $@

$(CRB_TOP_BUILD)/cts.odb: $(CRB_TOP_BUILD)/place.odb $(CRB_TOP_BUILD)/cts.key
	$(CRB_TOP_ORFS) do-cts > $(CRB_TOP_BUILD)/cts.log 2>&1
	cp constraints/crb_top_shift.sdc $(CRB_TOP_RESULTS)/4_cts_shift.sdc
	$(CRB_TOP_ORFS) run RUN_LOG_NAME_STEM=shift_hold RUN_SCRIPT=$(CURDIR)/flow/scan/shift_hold.tcl \
	  > $(CRB_TOP_BUILD)/shift_hold.log 2>&1
	cp $(CRB_TOP_RESULTS)/4_cts.sdc $(CRB_TOP_BUILD)/cts.sdc
	cp $(CRB_TOP_RESULTS)/4_cts.odb $@

$(CRB_TOP_BUILD)/route.odb: $(CRB_TOP_BUILD)/cts.odb $(CRB_TOP_BUILD)/route.key
	cp $(CRB_TOP_BUILD)/cts.odb $(CRB_TOP_RESULTS)/4_cts.odb
	$(CRB_TOP_ORFS) do-route > $(CRB_TOP_BUILD)/route.log 2>&1
	cp $(CRB_TOP_RESULTS)/5_route.odb $@

# Only the flow's do- targets run here. Its file targets would remake every stage whose
# database a scripted step rewrote, and so lose the shift-mode repair.
$(CRB_TOP_BUILD)/final.odb: $(CRB_TOP_BUILD)/route.odb $(CRB_TOP_BUILD)/final.key
	cp $(CRB_TOP_BUILD)/route.odb $(CRB_TOP_RESULTS)/5_route.odb
	$(CRB_TOP_ORFS) do-finish do-gds > $(CRB_TOP_BUILD)/final.log 2>&1
	cp $(CRB_TOP_RESULTS)/6_final.gds $(CRB_TOP_BUILD)/final.gds
	cp $(CRB_TOP_RESULTS)/6_final.odb $@

.PHONY: crb_top-synth crb_top-floorplan crb_top-place crb_top-cts crb_top-route crb_top-final
crb_top-synth: $(CRB_TOP_BUILD)/synth.v
crb_top-floorplan: $(CRB_TOP_BUILD)/floorplan.odb
crb_top-place: $(CRB_TOP_BUILD)/place.odb
crb_top-cts: $(CRB_TOP_BUILD)/cts.odb
crb_top-route: $(CRB_TOP_BUILD)/route.odb
crb_top-final: $(CRB_TOP_BUILD)/final.odb

# EARLY CELL LIBRARY
# The early views (scripts/measure/early_view.tcl) are written from copies of the kit's cell
# Liberty in which every input pin's capacitance range ends at its lower bound. The copies
# are made in the build from the kit's own files and written again whenever they differ.
CRB_EARLY_LIB_DIR := build/early_lib
CRB_EARLY_LIB_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
.PHONY: early-liberty
early-liberty:
	@mkdir -p $(CRB_EARLY_LIB_DIR)
	@for corner in $(CRB_EARLY_LIB_CORNERS); do \
	  kit=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$$corner.lib; \
	  copy=$(CRB_EARLY_LIB_DIR)/sg13g2_stdcell_$$corner.lib; \
	  sed -E -f scripts/measure/early_liberty.sed $$kit > $$copy.new || exit 1; \
	  ranges=$$(grep -c '_capacitance_range' $$kit); \
	  lowered=$$(grep -cE '_capacitance_range \(([^,]+), \1\);' $$copy.new); \
	  if [ $$ranges -eq 0 ] || [ $$ranges -ne $$lowered ]; then \
	    echo "early-liberty: $$lowered of $$ranges ranges lowered in $$copy.new"; exit 1; fi; \
	  cmp -s $$copy.new $$copy && rm $$copy.new || mv $$copy.new $$copy; \
	done

# PARTITION VIEWS
# The abstract and one Liberty file per corner come from the partition's newest database
# from placement on, since its pins are placed there. Each corner runs in a session of its
# own, inside the partition's flow settings, so it reads the partition's own libraries.
CRB_PART_NEWEST := $(firstword $(wildcard $(addprefix build/crb_part/,final.odb route.odb cts.odb place.odb)))
CRB_PART_VIEW_RUN = CRB_PART_DB=$(CURDIR)/$(CRB_PART_NEWEST) \
  CRB_PART_STAGE=$(basename $(notdir $(CRB_PART_NEWEST))) CRB_PART_VIEWS=$(CURDIR)/$(CRB_PART_VIEW_DIR) \
  CRB_VIEW_CORNER=$(1) TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/crb_part/config.mk WORK_HOME=$(CURDIR)/$(CRB_TOP_BUILD)/part_views \
  NUM_CORES=$(CRB_TOP_CORES) run RUN_LOG_NAME_STEM=views_$(1)$(if $(2),_early) \
  RUN_SCRIPT=$(CURDIR)/flow/crb_top/part_views.tcl $(if $(2),CRB_EARLY_LIB_DIR=$(CURDIR)/$(CRB_EARLY_LIB_DIR))

# The partition's databases are not prerequisites, so this target never starts the
# partition's own flow. The views are written again when the newest database or this
# script is newer than them.
.PHONY: crb_part-views
crb_part-views: early-liberty
	@test -n "$(CRB_PART_NEWEST)" || { echo "No placed partition database in build/crb_part"; exit 1; }
	@if [ ! -f $(CRB_PART_VIEW_DIR)/crb_part.lef ] || [ $(CRB_PART_NEWEST) -nt $(CRB_PART_VIEW_DIR)/crb_part.lef ] || \
	  [ flow/crb_top/part_views.tcl -nt $(CRB_PART_VIEW_DIR)/crb_part.lef ] || \
	  [ flow/crb_top/part_edges.tcl -nt $(CRB_PART_VIEW_DIR)/crb_part.lef ] || \
	  [ scripts/measure/view_boundary.tcl -nt $(CRB_PART_VIEW_DIR)/crb_part.lef ] || \
	  [ scripts/measure/early_view.tcl -nt $(CRB_PART_VIEW_DIR)/crb_part.lef ] || \
	  [ ! -f $(CRB_PART_VIEW_DIR)/crb_part_slow_early.lib ]; then \
	  mkdir -p $(CRB_TOP_BUILD) && \
	  $(call CRB_PART_VIEW_RUN,slow) > $(CRB_TOP_BUILD)/part_views_slow.log 2>&1 && \
	  $(call CRB_PART_VIEW_RUN,slow,early) > $(CRB_TOP_BUILD)/part_views_slow_early.log 2>&1 && \
	  $(call CRB_PART_VIEW_RUN,fast) > $(CRB_TOP_BUILD)/part_views_fast.log 2>&1 && \
	  $(call CRB_PART_VIEW_RUN,fast,early) > $(CRB_TOP_BUILD)/part_views_fast_early.log 2>&1 && \
	  $(call CRB_PART_VIEW_RUN,typ) > $(CRB_TOP_BUILD)/part_views_typ.log 2>&1 && \
	  $(call CRB_PART_VIEW_RUN,typ,early) > $(CRB_TOP_BUILD)/part_views_typ_early.log 2>&1 && \
	  if [ -f build/crb_part/final.gds ] && [ $(CRB_PART_NEWEST) = build/crb_part/final.odb ]; then \
	    cp build/crb_part/final.gds $(CRB_PART_VIEW_DIR)/crb_part.gds; fi && \
	  echo "$(CRB_PART_NEWEST) $$(sha256sum < $(CRB_PART_NEWEST) | cut -c1-16)" > $(CRB_PART_VIEW_DIR)/source.txt; \
	fi

# CHECKS
# A check of another database of the top (the ECO's) names a flow variant, so that its logs
# and results stay apart from the base's.
CRB_TOP_VARIANT ?=
CRB_TOP_RUN = $(CRB_TOP_ORFS) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(CURDIR)/$(2) \
  $(if $(CRB_TOP_VARIANT),FLOW_VARIANT=$(CRB_TOP_VARIANT))

.PHONY: crb_top-timing crb_top-early
crb_top-timing: $(CRB_TOP_BUILD)/place.odb
	$(call CRB_TOP_RUN,place_timing,flow/crb_top/report_timing.tcl) \
	  > $(CRB_TOP_BUILD)/place_timing.txt

# SPARES
# The spares are counted on the top's newest database. The partition's count is part of its
# floorplan check. On the ECO's database, CRB_TOP_SPARE_USED names the ECO's list of the
# spares that it took, which no longer count.
CRB_TOP_SPARE_DB ?= $(firstword $(wildcard $(addprefix $(CRB_TOP_BUILD)/,final.odb route.odb cts.odb place.odb)))
CRB_TOP_SPARE_OUT ?= $(CRB_TOP_BUILD)
CRB_TOP_SPARE_USED ?=
CRB_SPARE_LIST_CASES := $(wildcard tests/cases/eco_spares/*.txt)

.PHONY: crb_top-spare-check crb_top-spare-check-bad crb_top-spare-list-bad
crb_top-spare-check:
	@test -n "$(CRB_TOP_SPARE_DB)" || { echo "No placed top database in $(CRB_TOP_BUILD)"; exit 1; }
	CRB_SPARE_ODB=$(CURDIR)/$(CRB_TOP_SPARE_DB) $(if $(CRB_TOP_SPARE_USED),CRB_SPARE_USED=$(abspath $(CRB_TOP_SPARE_USED))) \
	  $(call CRB_TOP_RUN,spare_check,scripts/spare_check.tcl)

# A copy without its spares must fail on its spare regions.
crb_top-spare-check-bad:
	@test -n "$(CRB_TOP_SPARE_DB)" || { echo "No placed top database in $(CRB_TOP_BUILD)"; exit 1; }
	@mkdir -p $(CRB_TOP_SPARE_OUT)
	CRB_SPARE_ODB=$(CURDIR)/$(CRB_TOP_SPARE_DB) CRB_SPARE_BAD=$(CURDIR)/$(CRB_TOP_SPARE_OUT)/spares_removed.odb \
	  $(call CRB_TOP_RUN,spares_removed,tests/cases/spares_removed.tcl)
	! CRB_SPARE_ODB=$(CURDIR)/$(CRB_TOP_SPARE_OUT)/spares_removed.odb \
	  $(call CRB_TOP_RUN,spare_check_bad,scripts/spare_check.tcl) > $(CRB_TOP_SPARE_OUT)/spare_check_bad.txt 2>&1
	grep 'holds no spare cell' $(CRB_TOP_SPARE_OUT)/spare_check_bad.txt

# Each case in tests/cases/eco_spares is added to the list in use, and the check must fail
# on that case alone, with the failure named in its expect line.
crb_top-spare-list-bad:
	@test -n "$(CRB_TOP_SPARE_DB)" || { echo "No placed top database in $(CRB_TOP_BUILD)"; exit 1; }
	@mkdir -p $(CRB_TOP_SPARE_OUT)/spare_lists
	@status=0; for case in $(CRB_SPARE_LIST_CASES); do \
	  name=$$(basename $$case .txt); list=$(CRB_TOP_SPARE_OUT)/spare_lists/$$name.txt; \
	  log=$(CRB_TOP_SPARE_OUT)/spare_lists/$$name.log; expect=$$(sed -n 's/^# expect //p' $$case); \
	  cat $(CRB_TOP_SPARE_USED) $$case > $$list || { echo "$$name: no list"; status=1; continue; }; \
	  CRB_SPARE_ODB=$(CURDIR)/$(CRB_TOP_SPARE_DB) CRB_SPARE_USED=$(CURDIR)/$$list \
	    $(call CRB_TOP_RUN,spare_list_$$name,scripts/spare_check.tcl) > $$log 2>&1; result=$$?; \
	  echo "$$name: $$(grep '^FAIL' $$log | tr '\n' ' ')"; \
	  if [ $$result = 0 ] || [ -z "$$expect" ] || [ $$(grep -c '^FAIL' $$log) != 1 ] || \
	    ! grep -q '^SPARE CHECK FAIL' $$log || ! grep -q "^FAIL $$expect" $$log; then \
	    echo "$$name: not caught as expected"; status=1; fi; \
	done; \
	if [ -z "$(CRB_SPARE_LIST_CASES)" ]; then echo "no case in tests/cases/eco_spares"; status=1; fi; \
	if [ $$status = 0 ]; then echo "SPARE LIST BAD CASES PASS"; else echo "SPARE LIST BAD CASES FAIL"; fi; exit $$status

crb_top-early: $(CRB_TOP_BUILD)/synth.v
	signoff run signoff/crb_top.toml --early $< --out $(CRB_TOP_BUILD)/early

# HAND-OFF VIEWS
# The top's abstract, and one Liberty file for each mode and corner from flat timing of both
# levels' final netlists and parasitics. Each view is written by an sta session of its own,
# so that the fast view keeps its own clock-to-output delays.
CRB_TOP_VIEW_RUNS := func:slow func:typ func:fast shift:slow shift:typ shift:fast
CRB_TOP_VIEW_DB ?= $(CRB_TOP_BUILD)/final.odb
CRB_TOP_VIEW_DIR ?= $(CRB_TOP_BUILD)/views

# The base's views remake the final database first. The views of another database (the
# ECO's) leave CRB_TOP_VIEW_BUILD empty, so that they never start its stage. The abstract
# script reads 6_final.odb from the flow's results, so such a database is linked into the
# results of its own flow variant.
CRB_TOP_VIEW_BUILD ?= $(CRB_TOP_VIEW_DB)
CRB_TOP_VIEW_RESULTS = $(CRB_TOP_ORFS_HOME)/results/ihp-sg13g2/crb_top/$(CRB_TOP_VARIANT)

.PHONY: crb_top-views
crb_top-views: $(CRB_TOP_VIEW_BUILD) measure-views-top measure-views-part early-liberty
	@test -f $(CRB_TOP_VIEW_DB) || { echo "No top database $(CRB_TOP_VIEW_DB)"; exit 1; }
	@if [ -n "$(CRB_TOP_VARIANT)" ]; then \
	  mkdir -p $(CRB_TOP_VIEW_RESULTS) && ln -sf $(abspath $(CRB_TOP_VIEW_DB)) $(CRB_TOP_VIEW_RESULTS)/6_final.odb; \
	elif [ $(CRB_TOP_VIEW_DB) != $(CRB_TOP_BUILD)/final.odb ]; then \
	  echo "crb_top-views: the abstract of $(CRB_TOP_VIEW_DB) needs a flow variant (CRB_TOP_VARIANT)"; exit 1; \
	fi
	rm -rf $(CRB_TOP_VIEW_DIR)
	mkdir -p $(CRB_TOP_VIEW_DIR)
	CRB_TOP_VIEWS=$(CURDIR)/$(CRB_TOP_VIEW_DIR) \
	  $(CRB_TOP_ORFS) run RUN_LOG_NAME_STEM=abstract RUN_SCRIPT=$(CURDIR)/flow/crb_top/top_abstract.tcl \
	  $(if $(CRB_TOP_VARIANT),FLOW_VARIANT=$(CRB_TOP_VARIANT)) > $(CRB_TOP_VIEW_DIR)_abstract.log 2>&1
	@status=0; pids=; for run in $(CRB_TOP_VIEW_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  ( env $(MEASURE_FLAT) MEASURE_SDC= MEASURE_CORNER=$$corner CRB_VIEW_MODE=$$mode \
	    CRB_TOP_VIEWS=$(CURDIR)/$(CRB_TOP_VIEW_DIR) TMPDIR=/tmp sta -no_init -exit flow/crb_top/top_views.tcl \
	    > $(CRB_TOP_VIEW_DIR)_$${mode}_$$corner.log 2>&1 && \
	  env $(MEASURE_FLAT) MEASURE_SDC= MEASURE_CORNER=$$corner CRB_VIEW_MODE=$$mode \
	    CRB_EARLY_LIB_DIR=$(CURDIR)/$(CRB_EARLY_LIB_DIR) \
	    CRB_TOP_VIEWS=$(CURDIR)/$(CRB_TOP_VIEW_DIR) TMPDIR=/tmp sta -no_init -exit flow/crb_top/top_views.tcl \
	    > $(CRB_TOP_VIEW_DIR)_$${mode}_$${corner}_early.log 2>&1 ) & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(CRB_TOP_VIEW_RUNS); do \
	  for view in $(CRB_TOP_VIEW_DIR)/crb_top_$${run%:*}_$${run#*:}.lib \
	    $(CRB_TOP_VIEW_DIR)/crb_top_$${run%:*}_$${run#*:}_early.lib; do \
	    test -s $$view || { echo "missing $$view"; status=1; }; \
	  done; \
	done; exit $$status
