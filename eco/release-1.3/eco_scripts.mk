# RELEASE 1.3 SCRIPTS
# The project's own scripts run on the ECO's database of the top beside release 1.2's
# partition. Each keeps its results in folders of its own, so the base's stay as they are.
# These targets never start the ECO's stage, which must have run first.
ECO_SCRIPTS_STAGE ?= eco
ECO_SCRIPTS_ODB ?= build/crb_top/$(ECO_SCRIPTS_STAGE).odb
ECO_SCRIPTS_GDS ?= $(ECO_SCRIPTS_ODB:.odb=.gds)
ECO_SCRIPTS_SPARES ?= eco/crb_top_patch.txt
ECO_SCRIPTS_SIGNOFF ?= build/signoff/crb_top_eco
ECO_SCRIPTS_HANDOFF ?= build/handoff-$(ECO_SCRIPTS_STAGE)
ECO_SCRIPTS_RUNS = $(ECO_SCRIPTS_HANDOFF)-signoff

# The ECO's database is named in variables of its own and never in the ECO stage's, whose
# names are rule targets in flow/eco.mk.
ECO_SCRIPTS_VARIABLES = CRB_TOP_VARIANT=$(ECO_SCRIPTS_STAGE)-scripts \
  CRB_TOP_SPARE_DB=$(ECO_SCRIPTS_ODB) CRB_TOP_SPARE_OUT=build/crb_top/$(ECO_SCRIPTS_STAGE)_spares \
  CRB_TOP_SPARE_USED=$(ECO_SCRIPTS_SPARES) CRB_TOP_SCAN_DB=$(ECO_SCRIPTS_ODB) SCAN_BUILD=build/scan/$(ECO_SCRIPTS_STAGE) \
  MEASURE_TOP_STAGE=$(ECO_SCRIPTS_STAGE) MEASURE_ODB_crb_top=$(ECO_SCRIPTS_ODB) \
  CRB_TOP_VIEW_DB=$(ECO_SCRIPTS_ODB) CRB_TOP_VIEW_BUILD= CRB_TOP_VIEW_DIR=build/crb_top/$(ECO_SCRIPTS_STAGE)_views \
  HANDOFF=$(ECO_SCRIPTS_HANDOFF) HANDOFF_LOGS=$(ECO_SCRIPTS_HANDOFF)-logs HANDOFF_TOP_GDS=$(ECO_SCRIPTS_GDS) \
  HANDOFF_CHECK=build/handoff-check-$(ECO_SCRIPTS_STAGE) SIGNOFF_BUILD=$(ECO_SCRIPTS_RUNS)

ECO_SCRIPTS := crb_top-spare-check crb_top-spare-check-bad crb_top-spare-list-bad scan-shift \
  measure-reset-netlist measure-clock measure-flat measure-power measure-views-check handoff-sdc-check

.PHONY: eco-scripts eco-handoff eco-signoff-runs eco-database $(addprefix eco-,$(ECO_SCRIPTS))

# Each script runs before the target fails, as in make signoff. One of them alone is
# make eco-TARGET, for example make eco-measure-flat.
eco-scripts:
	@failed=; for target in $(ECO_SCRIPTS); do \
	  $(MAKE) --no-print-directory eco-$$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make eco-scripts: FAIL on $(ECO_SCRIPTS_ODB):$$failed"; exit 1; fi; \
	echo "make eco-scripts: PASS, every script passed on $(ECO_SCRIPTS_ODB)"

eco-database:
	@test -f $(ECO_SCRIPTS_ODB) || { echo "No ECO database $(ECO_SCRIPTS_ODB)"; exit 1; }

$(addprefix eco-,$(filter-out measure-views-check handoff-sdc-check,$(ECO_SCRIPTS))): eco-%: eco-database
	@$(MAKE) --no-print-directory $* $(ECO_SCRIPTS_VARIABLES)

eco-measure-views-check: eco-database
	@$(MAKE) --no-print-directory crb_top-views measure-views-check $(ECO_SCRIPTS_VARIABLES)

eco-handoff-sdc-check: eco-handoff
	@$(MAKE) --no-print-directory handoff-sdc-check $(ECO_SCRIPTS_VARIABLES)

# HAND-OFF
# The top's files come from the ECO's database and its own sign-off run, the partition's
# from release 1.2 as it stands in build. Both sign-off runs are linked under one folder,
# since the hand-off and its SDC check read each level's run by name.
eco-signoff-runs:
	@test -d $(ECO_SCRIPTS_SIGNOFF)/parasitics || { echo "No sign-off run of the ECO in $(ECO_SCRIPTS_SIGNOFF)"; exit 1; }
	@test -d $(SIGNOFF_BUILD)/crb_part/parasitics || { echo "No sign-off run of the partition in $(SIGNOFF_BUILD)"; exit 1; }
	rm -rf $(ECO_SCRIPTS_RUNS)
	mkdir -p $(ECO_SCRIPTS_RUNS)
	ln -s $(abspath $(SIGNOFF_BUILD)/crb_part) $(ECO_SCRIPTS_RUNS)/crb_part
	ln -s $(abspath $(ECO_SCRIPTS_SIGNOFF)) $(ECO_SCRIPTS_RUNS)/crb_top

# scripts/handoff/sdc_write.tcl reads build/crb_top/final.odb whatever the hand-off, so every
# SDC file of the top must carry the checksum of the ECO's database. Otherwise the manifest
# is removed and the target fails, to avoid handing off the base's reference pins.
eco-handoff: eco-database eco-signoff-runs
	@$(MAKE) --no-print-directory handoff $(ECO_SCRIPTS_VARIABLES) HANDOFF_BUILD=crb_top-views
	@database=$$(sha256sum < $(ECO_SCRIPTS_ODB) | cut -c1-16); stale=; \
	for run in $(filter crb_top/%,$(HANDOFF_RUNS)); do \
	  grep -q "(SHA-256 $$database)" $(ECO_SCRIPTS_HANDOFF)/$$run.sdc || stale="$$stale $(ECO_SCRIPTS_HANDOFF)/$$run.sdc"; \
	done; \
	if [ -n "$$stale" ]; then rm -f $(ECO_SCRIPTS_HANDOFF)/manifest.txt; \
	  echo "eco-handoff: FAIL, not written from $(ECO_SCRIPTS_ODB):$$stale"; exit 1; fi; \
	echo "eco-handoff: $(ECO_SCRIPTS_HANDOFF) from $(ECO_SCRIPTS_ODB)"
