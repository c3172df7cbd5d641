# PARTITION FLOW
# Each stage keeps its database under build/crb_part. A stage reruns when the content of its
# inputs changes (its key file) or when the stage before it was rebuilt.
CRB_PART_BUILD := build/crb_part
CRB_PART_CONFIG := flow/crb_part/config.mk
CRB_PART_CORES ?= 8
CRB_PART_ORFS_HOME := $(CURDIR)/$(CRB_PART_BUILD)/orfs
CRB_PART_RESULTS := $(CRB_PART_ORFS_HOME)/results/ihp-sg13g2/crb_part/base
CRB_PART_ORFS := TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(CRB_PART_CONFIG) WORK_HOME=$(CRB_PART_ORFS_HOME) NUM_CORES=$(CRB_PART_CORES)
CRB_PART_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/crb_part.json"))["files"]))' 2>/dev/null)
CRB_PART_SDC := $(wildcard constraints/crb_part_*.sdc)

# A key is the hash of the stage's files and of its sections of the configuration. It is
# rewritten only when that hash changes, so its date marks the last real change.
define crb_part_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) /dev/null; for section in $(2); do \
	  awk -v section="# $$section" '/^# [A-Z]+$$/ { on = ($$0 == section) } on' $(CRB_PART_CONFIG); \
	done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: crb_part-force
crb_part-force:

$(CRB_PART_BUILD)/synth.key: crb_part-force
	$(call crb_part_key,$(CRB_PART_RTL) designs/crb_part.json $(CRB_PART_SDC),DESIGN MACROS KIT CORNERS SYNTHESIS)

$(CRB_PART_BUILD)/floorplan.key: crb_part-force
	$(call crb_part_key,$(addprefix flow/crb_part/,outline.tcl scan_replace.tcl tracks.tcl fastroute.tcl pins.tcl macros.tcl rows.tcl pdn.tcl),FLOORPLAN ROUTING)

$(CRB_PART_BUILD)/place.key: crb_part-force
	$(call crb_part_key,flow/crb_part/post_place.tcl flow/post_global_place.tcl flow/scan/stitch.tcl \
	  flow/spares.tcl flow/spare_tiles.tcl,PLACEMENT)

$(CRB_PART_BUILD)/cts.key: crb_part-force
	$(call crb_part_key,flow/crb_part/post_cts.tcl flow/clock_gate_roots.tcl flow/clock_far_sinks.tcl flow/rc_corners.tcl flow/scan/shift_hold.tcl,CTS)

$(CRB_PART_BUILD)/route.key: crb_part-force
	$(call crb_part_key,flow/rc_corners.tcl,ROUTING)

$(CRB_PART_BUILD)/eco.key: crb_part-force
	$(call crb_part_key,flow/crb_part/eco.tcl flow/crb_part/eco_extract.tcl scripts/measure/corner_spef.tcl,)

$(CRB_PART_BUILD)/final.key: crb_part-force
	$(call crb_part_key,,FINISH)

# STAGES
$(CRB_PART_BUILD)/synth.odb: $(CRB_PART_BUILD)/synth.key
	rm -rf $(CRB_PART_ORFS_HOME)
	$(CRB_PART_ORFS) synth > $(CRB_PART_BUILD)/synth.log 2>&1
	cp $(CRB_PART_RESULTS)/1_2_yosys.v $(CRB_PART_BUILD)/synth.v
	cp $(CRB_PART_RESULTS)/1_synth.odb $@

$(CRB_PART_BUILD)/floorplan.odb: $(CRB_PART_BUILD)/synth.odb $(CRB_PART_BUILD)/floorplan.key
	$(CRB_PART_ORFS) do-floorplan > $(CRB_PART_BUILD)/floorplan.log 2>&1
	cp $(CRB_PART_RESULTS)/2_floorplan.odb $@

$(CRB_PART_BUILD)/place.odb: $(CRB_PART_BUILD)/floorplan.odb $(CRB_PART_BUILD)/place.key
	$(CRB_PART_ORFS) do-place > $(CRB_PART_BUILD)/place.log 2>&1
	cp $(CRB_PART_RESULTS)/3_place.sdc $(CRB_PART_BUILD)/place.sdc
	cp $(CRB_PART_RESULTS)/3_place.odb $@

$(CRB_PART_BUILD)/cts.odb: $(CRB_PART_BUILD)/place.odb $(CRB_PART_BUILD)/cts.key
	$(CRB_PART_ORFS) do-cts > $(CRB_PART_BUILD)/cts.log 2>&1
	cp constraints/crb_part_shift.sdc $(CRB_PART_RESULTS)/4_cts_shift.sdc
	$(CRB_PART_ORFS) run RUN_LOG_NAME_STEM=shift_hold RUN_SCRIPT=$(CURDIR)/flow/scan/shift_hold.tcl \
	  > $(CRB_PART_BUILD)/shift_hold.log 2>&1
	cp $(CRB_PART_RESULTS)/4_cts.sdc $(CRB_PART_BUILD)/cts.sdc
	cp $(CRB_PART_RESULTS)/4_cts.odb $@

$(CRB_PART_BUILD)/route.odb: $(CRB_PART_BUILD)/cts.odb $(CRB_PART_BUILD)/route.key
	cp $(CRB_PART_BUILD)/cts.odb $(CRB_PART_RESULTS)/4_cts.odb
	$(CRB_PART_ORFS) do-route > $(CRB_PART_BUILD)/route.log 2>&1
	cp $(CRB_PART_RESULTS)/5_route.odb $@

# The ECO works on the routed database and hands its result to the finishing stage in the
# routed database's place.
$(CRB_PART_BUILD)/eco.odb: $(CRB_PART_BUILD)/route.odb $(CRB_PART_BUILD)/eco.key
	cp $(CRB_PART_BUILD)/route.odb $(CRB_PART_RESULTS)/5_route.odb
	CRB_PART_ECO_ODB=$(CURDIR)/$@ $(CRB_PART_ORFS) run RUN_LOG_NAME_STEM=eco \
	  RUN_SCRIPT=$(CURDIR)/flow/crb_part/eco.tcl > $(CRB_PART_BUILD)/eco.log 2>&1
	cp $@ $(CRB_PART_RESULTS)/5_route.odb

# Only the flow's do- targets run here. Its file targets would remake every stage whose
# database a scripted step rewrote, and so lose the shift-mode repair and the ECO.
$(CRB_PART_BUILD)/final.odb: $(CRB_PART_BUILD)/eco.odb $(CRB_PART_BUILD)/final.key
	cp $(CRB_PART_BUILD)/eco.odb $(CRB_PART_RESULTS)/5_route.odb
	$(CRB_PART_ORFS) do-finish do-gds > $(CRB_PART_BUILD)/final.log 2>&1
	cp $(CRB_PART_RESULTS)/6_final.gds $(CRB_PART_BUILD)/final.gds
	cp $(CRB_PART_RESULTS)/6_final.odb $@

.PHONY: crb_part-synth crb_part-floorplan crb_part-place crb_part-cts crb_part-route crb_part-eco crb_part-final
crb_part-synth: $(CRB_PART_BUILD)/synth.odb
crb_part-floorplan: $(CRB_PART_BUILD)/floorplan.odb
crb_part-place: $(CRB_PART_BUILD)/place.odb
crb_part-cts: $(CRB_PART_BUILD)/cts.odb
crb_part-route: $(CRB_PART_BUILD)/route.odb
crb_part-eco: $(CRB_PART_BUILD)/eco.odb
crb_part-final: $(CRB_PART_BUILD)/final.odb

# CHECKS
CRB_PART_RUN = $(CRB_PART_ORFS) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(CURDIR)/$(2)

.PHONY: crb_part-check crb_part-check-final crb_part-check-bad crb_part-check-spares-bad crb_part-timing crb_part-cts-timing crb_part-early crb_part-placed-checks
crb_part-check: $(CRB_PART_BUILD)/place.odb
	CRB_PART_ODB=$(CURDIR)/$< $(call CRB_PART_RUN,floorplan_check,scripts/floorplan_check.tcl)

# The same check on the final database fails on its utilization (54.5% against 52%), which
# signoff/pending lists. It stays out of make signoff for that reason.
crb_part-check-final: $(CRB_PART_BUILD)/final.odb
	CRB_PART_ODB=$(CURDIR)/$< $(call CRB_PART_RUN,floorplan_check_final,scripts/floorplan_check.tcl)

# A copy of the placed database with faults planted must fail the check.
crb_part-check-bad: $(CRB_PART_BUILD)/place.odb
	CRB_PART_ODB=$(CURDIR)/$< CRB_PART_BAD=$(CURDIR)/$(CRB_PART_BUILD)/bad.odb \
	  $(call CRB_PART_RUN,floorplan_bad,tests/cases/floorplan_bad.tcl)
	! CRB_PART_ODB=$(CURDIR)/$(CRB_PART_BUILD)/bad.odb $(call CRB_PART_RUN,floorplan_check_bad,scripts/floorplan_check.tcl)

# A copy of the placed database without its spares must fail the check on its spare regions.
crb_part-check-spares-bad: $(CRB_PART_BUILD)/place.odb
	CRB_SPARE_ODB=$(CURDIR)/$< CRB_SPARE_BAD=$(CURDIR)/$(CRB_PART_BUILD)/spares_removed.odb \
	  $(call CRB_PART_RUN,spares_removed,tests/cases/spares_removed.tcl)
	! CRB_PART_ODB=$(CURDIR)/$(CRB_PART_BUILD)/spares_removed.odb \
	  $(call CRB_PART_RUN,floorplan_check_spares,scripts/floorplan_check.tcl) > $(CRB_PART_BUILD)/check_spares_bad.txt 2>&1
	grep 'holds no spare cell' $(CRB_PART_BUILD)/check_spares_bad.txt

crb_part-timing: $(CRB_PART_BUILD)/place.odb
	$(call CRB_PART_RUN,place_timing,flow/crb_part/report_timing.tcl) > $(CRB_PART_BUILD)/place_timing.txt

crb_part-cts-timing: $(CRB_PART_BUILD)/cts.odb
	CRB_PART_STAGE=4_cts $(call CRB_PART_RUN,cts_timing,flow/crb_part/report_timing.tcl) > $(CRB_PART_BUILD)/cts_timing.txt

crb_part-early: $(CRB_PART_BUILD)/place.odb
	signoff run signoff/crb_part.toml --early $< --out $(CRB_PART_BUILD)/early

# Macro legality and supply connections of the placed database.
crb_part-placed-checks: $(CRB_PART_BUILD)/place.odb
	signoff run signoff/crb_part.toml --only macros,grid -D stage=place --out $(CRB_PART_BUILD)/placed-checks
