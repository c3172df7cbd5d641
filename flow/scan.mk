# SCAN SHIFT
# Each level's chains are flushed on a netlist written from its newest database. The top is
# simulated flat, with the partition's netlist under each of its four instances.
SCAN_BUILD ?= build/scan
CRB_PART_SCAN_DB ?= $(firstword $(wildcard $(addprefix build/crb_part/,final.odb route.odb cts.odb place.odb)))
CRB_TOP_SCAN_DB ?= $(firstword $(wildcard $(addprefix build/crb_top/,final.odb route.odb cts.odb place.odb)))
SCAN_OPENROAD = TMPDIR=/tmp openroad -exit -no_init -threads 2
SCAN_NETLIST = ODB_FILE=$(CURDIR)/$(1) VERILOG_FILE=$(CURDIR)/$(2) \
  $(SCAN_OPENROAD) $(FLOW_HOME)/scripts/write_verilog.tcl > $(2:.v=.log) 2>&1

.PHONY: scan-shift crb_part-scan-shift crb_part-scan-shift-broken crb_top-scan-shift
scan-shift: crb_part-scan-shift crb_part-scan-shift-broken crb_top-scan-shift

crb_part-scan-shift:
	@test -n "$(CRB_PART_SCAN_DB)" || { echo "No placed partition database in build/crb_part"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	$(call SCAN_NETLIST,$(CRB_PART_SCAN_DB),$(SCAN_BUILD)/crb_part.v)
	scripts/scan_shift/run.sh crb_part $(SCAN_BUILD)/crb_part $(SCAN_BUILD)/crb_part.v

# A copy whose chain 0 starts on scan_in[1] must fail, and on that chain.
crb_part-scan-shift-broken:
	@test -n "$(CRB_PART_SCAN_DB)" || { echo "No placed partition database in build/crb_part"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	SCAN_DB=$(CURDIR)/$(CRB_PART_SCAN_DB) SCAN_NETLIST=$(CURDIR)/$(SCAN_BUILD)/crb_part_broken.v \
	  $(SCAN_OPENROAD) tests/cases/scan_broken.tcl > $(SCAN_BUILD)/crb_part_broken.log 2>&1
	! scripts/scan_shift/run.sh crb_part $(SCAN_BUILD)/crb_part_broken $(SCAN_BUILD)/crb_part_broken.v
	grep -q '^chain 0: BROKEN' $(SCAN_BUILD)/crb_part_broken/shift.log

crb_top-scan-shift:
	@test -n "$(CRB_TOP_SCAN_DB)" || { echo "No placed top database in build/crb_top"; exit 1; }
	@test -n "$(CRB_PART_SCAN_DB)" || { echo "No placed partition database in build/crb_part"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	$(call SCAN_NETLIST,$(CRB_TOP_SCAN_DB),$(SCAN_BUILD)/crb_top.v)
	$(call SCAN_NETLIST,$(CRB_PART_SCAN_DB),$(SCAN_BUILD)/crb_part.v)
	scripts/scan_shift/run.sh crb_top $(SCAN_BUILD)/crb_top $(SCAN_BUILD)/crb_top.v $(SCAN_BUILD)/crb_part.v
