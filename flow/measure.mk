# MEASUREMENTS
# Each target runs one of the scripts in scripts/measure. A -bad target feeds its script a
# faulty input from tests/cases/measure_* and passes only when the script reports the fault.
# The stage names the databases of both levels, and each level's can be set apart. Either
# level's database can also be named outright (MEASURE_ODB_crb_top, MEASURE_ODB_crb_part).
MEASURE_BUILD ?= build/measure
MEASURE_STAGE ?= final
MEASURE_TOP_STAGE ?= $(MEASURE_STAGE)
MEASURE_PART_STAGE ?= $(MEASURE_STAGE)
MEASURE_ODB_crb_top ?= build/crb_top/$(MEASURE_TOP_STAGE).odb
MEASURE_ODB_crb_part ?= build/crb_part/$(MEASURE_PART_STAGE).odb
MEASURE_OUT := $(MEASURE_BUILD)/$(MEASURE_TOP_STAGE)-$(MEASURE_PART_STAGE)
MEASURE_VIEWS := $(MEASURE_OUT)/views
MEASURE_STA := TMPDIR=/tmp sta -no_init -exit
MEASURE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MEASURE_SRAM_MODELS := $(addprefix $(MEASURE_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_256x16_c2_bm_bist.v)
MEASURE_MODELS := $(MEASURE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(MEASURE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(MEASURE_SRAM_MODELS)
MEASURE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/crb_top.json"))["files"]))' 2>/dev/null)
MEASURE_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/crb_top.json"))["bench"]["files"]))' 2>/dev/null)

# Prints a log's figures and verdicts, or its end when it has none. A -bad target asks for
# the script's own failure line, so that a crash or a tool error does not count as the fault.
MEASURE_SHOW = grep -E '^(FIGURE|PASS|FAIL|OPEN|ERROR|unknown:|[A-Z ]+ (PASS|FAIL))' $(1) || tail -n 20 $(1)

.PHONY: measure measure-bad measure-views-top measure-views-part measure-force
.PHONY: measure-reset measure-reset-synth measure-reset-netlist measure-reset-bad
.PHONY: measure-clock measure-clock-part measure-clock-bad measure-flat measure-flat-bad
.PHONY: measure-flat-part measure-flat-part-bad
.PHONY: measure-power measure-power-bad measure-export-bad measure-window-bad

measure: measure-reset measure-reset-netlist measure-clock measure-flat measure-power

measure-bad: measure-export-bad measure-reset-bad measure-clock-bad measure-flat-bad measure-flat-part-bad \
  measure-window-bad measure-power-bad

measure-force:

# NETLISTS AND PARASITICS
# Each level's database is written out again on every call. A file is
# replaced only when its content changed, so the power simulation is rebuilt only then.
# The databases are not prerequisites, so these targets never start a flow.
$(MEASURE_VIEWS)/%.v $(MEASURE_VIEWS)/%.spef: measure-force
	@mkdir -p $(MEASURE_VIEWS)/next
	MEASURE_ODB=$(MEASURE_ODB_$*) MEASURE_VIEWS=$(MEASURE_VIEWS)/next \
	  openroad -no_init -exit scripts/measure/export.tcl > $(MEASURE_VIEWS)/$*_export.log 2>&1
	@for file in $*.v $*.spef; do \
	  cmp -s $(MEASURE_VIEWS)/next/$$file $(MEASURE_VIEWS)/$$file || mv $(MEASURE_VIEWS)/next/$$file $(MEASURE_VIEWS)/$$file; \
	done

measure-export-bad:
	@mkdir -p $(MEASURE_OUT)
	! MEASURE_ODB=tests/cases/measure_export/not_a_database.odb MEASURE_VIEWS=$(MEASURE_OUT) \
	  openroad -no_init -exit scripts/measure/export.tcl > $(MEASURE_OUT)/export_bad.log 2>&1
	grep -i error $(MEASURE_OUT)/export_bad.log

measure-views-top: $(MEASURE_VIEWS)/crb_top.v $(MEASURE_VIEWS)/crb_top.spef
measure-views-part: $(MEASURE_VIEWS)/crb_part.v $(MEASURE_VIEWS)/crb_part.spef

MEASURE_FLAT := MEASURE_TOP_V=$(MEASURE_VIEWS)/crb_top.v MEASURE_TOP_SPEF=$(MEASURE_VIEWS)/crb_top.spef \
  MEASURE_PART_V=$(MEASURE_VIEWS)/crb_part.v MEASURE_PART_SPEF=$(MEASURE_VIEWS)/crb_part.spef
MEASURE_PART_ALONE := MEASURE_TOP_V= MEASURE_TOP_SPEF= \
  MEASURE_PART_V=$(MEASURE_VIEWS)/crb_part.v MEASURE_PART_SPEF=$(MEASURE_VIEWS)/crb_part.spef

# FOUR-STATE RESET CHECK
# $(1) log name, $(2) design files. The RTL run needs no database.
MEASURE_RESET = mkdir -p $(MEASURE_BUILD)/reset && \
  { iverilog -g2012 -s crb_reset_check -o $(MEASURE_BUILD)/reset/$(1).vvp $(MEASURE_MODELS) $(2) \
    scripts/measure/crb_reset_check.sv && vvp -n $(MEASURE_BUILD)/reset/$(1).vvp; } \
  > $(MEASURE_BUILD)/reset/$(1).log 2>&1; $(call MEASURE_SHOW,$(MEASURE_BUILD)/reset/$(1).log)

measure-reset:
	$(call MEASURE_RESET,rtl,$(MEASURE_RTL))
	grep -q '^RESET CHECK PASS' $(MEASURE_BUILD)/reset/rtl.log

measure-reset-synth:
	$(call MEASURE_RESET,synth,build/crb_top/synth.v build/crb_part/synth.v)
	grep -q '^RESET CHECK PASS' $(MEASURE_BUILD)/reset/synth.log

measure-reset-netlist: measure-views-top measure-views-part
	$(call MEASURE_RESET,$(notdir $(MEASURE_OUT)),$(MEASURE_VIEWS)/crb_top.v $(MEASURE_VIEWS)/crb_part.v)
	grep -q '^RESET CHECK PASS' $(MEASURE_BUILD)/reset/$(notdir $(MEASURE_OUT)).log

# The tap's dither sign register loses its reset value, so dither_sign stays unknown.
MEASURE_RESET_BAD := rtl/crb_top_tap.sv

measure-reset-bad:
	@mkdir -p $(MEASURE_BUILD)/reset
	sed -f tests/cases/measure_reset/lost_reset.sed $(MEASURE_RESET_BAD) > $(MEASURE_BUILD)/reset/$(notdir $(MEASURE_RESET_BAD))
	! cmp -s $(MEASURE_RESET_BAD) $(MEASURE_BUILD)/reset/$(notdir $(MEASURE_RESET_BAD))
	$(call MEASURE_RESET,bad,$(subst $(MEASURE_RESET_BAD),$(MEASURE_BUILD)/reset/$(notdir $(MEASURE_RESET_BAD)),$(MEASURE_RTL)))
	grep -q '^RESET CHECK FAIL' $(MEASURE_BUILD)/reset/bad.log

# CLOCK TREE
# The top's balance buffers and the partition's tree scale differently between corners, so
# the figures are taken at the slow and the fast corner, each in a session of its own.
measure-clock: measure-views-top measure-views-part
	@status=0; for corner in slow fast; do \
	  log=$(MEASURE_OUT)/clock_$$corner.log; echo "clock figures at $$corner"; \
	  MEASURE_CORNER=$$corner MEASURE_SDC=constraints/crb_top_func.sdc $(MEASURE_FLAT) \
	    $(MEASURE_STA) scripts/measure/clock.tcl > $$log 2>&1 || status=1; \
	  $(call MEASURE_SHOW,$$log); \
	done; exit $$status

measure-clock-part: measure-views-part
	@status=0; for corner in slow fast; do \
	  log=$(MEASURE_OUT)/clock_part_$$corner.log; echo "partition clock figures at $$corner"; \
	  MEASURE_CORNER=$$corner MEASURE_SDC=constraints/crb_part_func.sdc $(MEASURE_PART_ALONE) \
	    $(MEASURE_STA) scripts/measure/clock.tcl > $$log 2>&1 || status=1; \
	  $(call MEASURE_SHOW,$$log); \
	done; exit $$status

measure-clock-bad: measure-views-part
	! MEASURE_CORNER=slow MEASURE_SDC="constraints/crb_part_func.sdc tests/cases/measure_clock/slow_gate.sdc" \
	  $(MEASURE_PART_ALONE) $(MEASURE_STA) scripts/measure/clock.tcl > $(MEASURE_OUT)/clock_bad.log 2>&1
	$(call MEASURE_SHOW,$(MEASURE_OUT)/clock_bad.log)
	grep -q '^FAIL core_skew_part_ns' $(MEASURE_OUT)/clock_bad.log
	! MEASURE_CORNER=slow MEASURE_SDC="constraints/crb_part_func.sdc tests/cases/measure_clock/slow_edge.sdc" \
	  $(MEASURE_PART_ALONE) $(MEASURE_STA) scripts/measure/clock.tcl > $(MEASURE_OUT)/clock_edge_bad.log 2>&1
	$(call MEASURE_SHOW,$(MEASURE_OUT)/clock_edge_bad.log)
	grep -q '^FAIL clock_transition_crb_part_ns' $(MEASURE_OUT)/clock_edge_bad.log

# FLAT TIMING
# The flat sessions read each level's parasitics from its sign-off run, one SPEF per corner,
# with the netlist written from the same database as the hand-off writes it. Every loaded net
# must be annotated. Each mode and corner is one session, up to MEASURE_FLAT_JOBS at a time,
# and every session runs before the target fails. The top's func sessions give the offset of
# clk_cfg against clk_core that the block tolerates, and the least of them is printed last.
MEASURE_SIGNOFF ?= build/signoff
MEASURE_PARASITICS_crb_top ?= $(MEASURE_SIGNOFF)/crb_top/parasitics
MEASURE_PARASITICS_crb_part ?= $(MEASURE_SIGNOFF)/crb_part/parasitics
MEASURE_NETLISTS := $(MEASURE_OUT)/netlists
MEASURE_FLAT_JOBS ?= 4
MEASURE_FLAT_MODES := func shift
MEASURE_FLAT_CORNERS := slow typ fast
MEASURE_SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
MEASURE_FLAT_TOP := MEASURE_TOP_V=$(MEASURE_NETLISTS)/crb_top.v MEASURE_TOP_SPEF=$(MEASURE_PARASITICS_crb_top) \
  MEASURE_PART_V=$(MEASURE_NETLISTS)/crb_part.v MEASURE_PART_SPEF=$(MEASURE_PARASITICS_crb_part)
MEASURE_FLAT_PART := MEASURE_TOP_V= MEASURE_TOP_SPEF= \
  MEASURE_PART_V=$(MEASURE_NETLISTS)/crb_part.v MEASURE_PART_SPEF=$(MEASURE_PARASITICS_crb_part)
MEASURE_FLAT_SHOW = grep -E '^(PASS|FAIL|NOTE|ERROR|FLAT TIMING)' $(1) || tail -n 20 $(1)

# A netlist is written again on every call and replaced only when its content changed. The
# sign-off parasitics must have been extracted after the database was written.
$(MEASURE_NETLISTS)/%.v: measure-force
	@mkdir -p $(MEASURE_NETLISTS)/next
	@for corner in $(MEASURE_SIGNOFF_CORNERS); do \
	  spef=$(MEASURE_PARASITICS_$*)/$$corner.spef; \
	  if [ ! -f $$spef ]; then echo "ERROR: $$spef is missing"; exit 1; fi; \
	  if [ ! $$spef -nt $(MEASURE_ODB_$*) ]; then echo "ERROR: $$spef is older than $(MEASURE_ODB_$*)"; exit 1; fi; \
	done
	HANDOFF_ODB=$(MEASURE_ODB_$*) HANDOFF_NETLIST=$(MEASURE_NETLISTS)/next/$*.v \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff/netlist.tcl > $(MEASURE_NETLISTS)/$*.log 2>&1
	@cmp -s $(MEASURE_NETLISTS)/next/$*.v $@ || mv $(MEASURE_NETLISTS)/next/$*.v $@

# $(1) level, $(2) netlists and parasitics, $(3) log prefix, $(4) SDC added to the mode's
MEASURE_FLAT_RUN = for mode in $(MEASURE_FLAT_MODES); do for corner in $(MEASURE_FLAT_CORNERS); do \
    echo $$mode $$corner; done; done | \
  xargs -P $(MEASURE_FLAT_JOBS) -n 2 sh -c 'MEASURE_MODE=$$0 MEASURE_CORNER=$$1 \
    MEASURE_SDC="constraints/$(1)_$$0.sdc $(4)" $(2) $(MEASURE_STA) scripts/measure/flat_timing.tcl \
    > $(3)_$$0_$$1.log 2>&1' || true; \
  status=0; for mode in $(MEASURE_FLAT_MODES); do for corner in $(MEASURE_FLAT_CORNERS); do \
    log=$(3)_$${mode}_$$corner.log; echo "flat timing: $(1) $$mode at $$corner"; \
    $(call MEASURE_FLAT_SHOW,$$log); grep -q '^FLAT TIMING PASS' $$log || status=1; \
  done; done

# The least offset over the func sessions, each way, with and without the reset assertion paths.
MEASURE_FLAT_OFFSET = for figure in late early late_ordinary early_ordinary; do \
  awk -v figure=$$figure -v sessions=$(words $(MEASURE_FLAT_CORNERS)) \
    '$$1 == "FIGURE" && $$2 ~ "^offset_" figure "_func_" { \
      count++; if (count == 1 || $$3 < least) { least = $$3; name = $$2 } } \
    END { if (count != sessions) { print "FAIL offset_" figure "_ns: " count + 0 " of " sessions " func sessions gave it"; exit 1 } \
      verdict = least < 0 ? "FAIL" : "PASS"; \
      printf "FIGURE offset_%s_ns %s\n%s offset_%s_ns %s, from %s\n", figure, least, verdict, figure, least, name; \
      exit verdict == "FAIL" }' \
    $(1)_func_*.log || status=1; \
  done

measure-flat: $(MEASURE_NETLISTS)/crb_top.v $(MEASURE_NETLISTS)/crb_part.v
	@$(call MEASURE_FLAT_RUN,crb_top,$(MEASURE_FLAT_TOP),$(MEASURE_OUT)/flat,); \
	$(call MEASURE_FLAT_OFFSET,$(MEASURE_OUT)/flat); exit $$status

measure-flat-part: $(MEASURE_NETLISTS)/crb_part.v
	@$(call MEASURE_FLAT_RUN,crb_part,$(MEASURE_FLAT_PART),$(MEASURE_OUT)/flat_part,); exit $$status

# The 6 ns setup uncertainty on clk_core must fail the ordinary, the reset assertion and the
# cfg->core figures. With every clear and preset arc disabled, no reset assertion path is
# left to time, which must fail on its own.
MEASURE_FLAT_BAD = ! MEASURE_MODE=func MEASURE_CORNER=slow MEASURE_SDC="constraints/$(1)_func.sdc $(2)" \
  $(3) $(MEASURE_STA) scripts/measure/flat_timing.tcl > $(4) 2>&1; status=$$?; \
  $(call MEASURE_FLAT_SHOW,$(4)); exit $$status

measure-flat-bad: $(MEASURE_NETLISTS)/crb_top.v $(MEASURE_NETLISTS)/crb_part.v
	@$(call MEASURE_FLAT_BAD,crb_top,tests/cases/measure_flat/uncertainty.sdc,$(MEASURE_FLAT_TOP),$(MEASURE_OUT)/flat_bad.log)
	grep -q '^FAIL setup_wns_func_slow_ns' $(MEASURE_OUT)/flat_bad.log
	grep -q '^FAIL reset_setup_wns_func_slow_ns' $(MEASURE_OUT)/flat_bad.log
	grep -q '^FAIL cfg_core_setup_func_slow_ns' $(MEASURE_OUT)/flat_bad.log
	grep -q '^FAIL offset_late_func_slow_ns' $(MEASURE_OUT)/flat_bad.log
	@$(call MEASURE_FLAT_BAD,crb_top,tests/cases/measure_flat/clear_arcs.sdc,$(MEASURE_FLAT_TOP),$(MEASURE_OUT)/flat_clear_bad.log)
	grep -q '^FAIL reset_setup_wns_func_slow_ns: no setup path' $(MEASURE_OUT)/flat_clear_bad.log
	grep -q '^FAIL reset_hold_wns_func_slow_ns: no hold path' $(MEASURE_OUT)/flat_clear_bad.log
	! grep -q '^ERROR' $(MEASURE_OUT)/flat_clear_bad.log
	@$(call MEASURE_FLAT_BAD,crb_top,tests/cases/measure_flat/scan_enable.sdc,$(MEASURE_FLAT_TOP),$(MEASURE_OUT)/flat_scan_enable_bad.log)
	grep -q '^FAIL scan_lockup_func_slow: [0-9]* findings' $(MEASURE_OUT)/flat_scan_enable_bad.log

# The partition alone: the clear arcs disabled, an empty parasitics folder, a copy of the
# slow parasitics without the rst_n net, and a copy of the netlist with one cell renamed.
MEASURE_FLAT_EMPTY := $(MEASURE_OUT)/flat_empty
MEASURE_FLAT_DROPPED := $(MEASURE_OUT)/flat_dropped
MEASURE_FLAT_RENAMED := $(MEASURE_OUT)/flat_renamed.v
measure-flat-part-bad: $(MEASURE_NETLISTS)/crb_part.v
	@$(call MEASURE_FLAT_BAD,crb_part,tests/cases/measure_flat/clear_arcs.sdc,$(MEASURE_FLAT_PART),$(MEASURE_OUT)/flat_part_clear_bad.log)
	grep -q '^FAIL reset_setup_wns_func_slow_ns: no setup path' $(MEASURE_OUT)/flat_part_clear_bad.log
	grep -q '^FAIL reset_hold_wns_func_slow_ns: no hold path' $(MEASURE_OUT)/flat_part_clear_bad.log
	! grep -q '^ERROR' $(MEASURE_OUT)/flat_part_clear_bad.log
	@rm -rf $(MEASURE_FLAT_EMPTY) && mkdir -p $(MEASURE_FLAT_EMPTY)
	@$(call MEASURE_FLAT_BAD,crb_part,,$(MEASURE_FLAT_PART) MEASURE_PART_SPEF=$(MEASURE_FLAT_EMPTY), \
	  $(MEASURE_OUT)/flat_part_missing_bad.log)
	grep -q '^ERROR: cannot read $(MEASURE_FLAT_EMPTY)/slow_1p08V_125C.spef' $(MEASURE_OUT)/flat_part_missing_bad.log
	@mkdir -p $(MEASURE_FLAT_DROPPED)
	awk -v net=rst_n -f tests/cases/measure_flat/drop_net.awk $(MEASURE_PARASITICS_crb_part)/slow_1p08V_125C.spef \
	  > $(MEASURE_FLAT_DROPPED)/slow_1p08V_125C.spef
	! cmp -s $(MEASURE_PARASITICS_crb_part)/slow_1p08V_125C.spef $(MEASURE_FLAT_DROPPED)/slow_1p08V_125C.spef
	@$(call MEASURE_FLAT_BAD,crb_part,,$(MEASURE_FLAT_PART) MEASURE_PART_SPEF=$(MEASURE_FLAT_DROPPED), \
	  $(MEASURE_OUT)/flat_part_dropped_bad.log)
	grep -q '^unannotated net with [0-9]* loads, driven by rst_n$$' $(MEASURE_OUT)/flat_part_dropped_bad.log
	grep -q '^ERROR: 1 loaded nets have no parasitics' $(MEASURE_OUT)/flat_part_dropped_bad.log
	sed -f tests/cases/measure_flat/renamed_cell.sed $(MEASURE_NETLISTS)/crb_part.v > $(MEASURE_FLAT_RENAMED)
	! cmp -s $(MEASURE_NETLISTS)/crb_part.v $(MEASURE_FLAT_RENAMED)
	@$(call MEASURE_FLAT_BAD,crb_part,,$(MEASURE_FLAT_PART) MEASURE_PART_V=$(MEASURE_FLAT_RENAMED), \
	  $(MEASURE_OUT)/flat_part_renamed_bad.log)
	grep -q '^ERROR: [0-9]* warnings while reading $(MEASURE_PARASITICS_crb_part)/slow_1p08V_125C.spef' \
	  $(MEASURE_OUT)/flat_part_renamed_bad.log

# IDLE POWER
# The bench runs on the netlists of both levels with the kit's cell models. Verilator does not
# drive the delayed_* nets of the models' timing checks, so the copy ties them to their pins,
# and register outputs get 0.1 ns so that no register sees a neighbour's new value on the
# same edge through the zero-delay clock tree.
MEASURE_POWER := $(MEASURE_OUT)/power
MEASURE_POWER_SIM := $(MEASURE_POWER)/obj/crb_power_sim
MEASURE_POWER_RUN := timeout 7200 $(MEASURE_POWER_SIM) +test=workload +period_ns=7.142
# signoff's limits give no power corner, so the typical one is used, as sign-off does.
MEASURE_POWER_CORNER ?= typ
MEASURE_POWER_STA = MEASURE_CORNER=$(MEASURE_POWER_CORNER) MEASURE_SDC=constraints/crb_top_func.sdc \
  MEASURE_SCOPE=dut $(MEASURE_FLAT) $(MEASURE_STA) scripts/measure/power.tcl

$(MEASURE_POWER)/cells.v: $(MEASURE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -e 's/delayed_//g' -e 's/buf (Q\(_N\)\{0,1\}, int_fwire_IQ\(N\)\{0,1\})/buf #0.1 (Q\1, int_fwire_IQ\2)/' $< > $@

$(MEASURE_POWER_SIM): $(MEASURE_POWER)/cells.v $(MEASURE_VIEWS)/crb_top.v $(MEASURE_VIEWS)/crb_part.v \
  scripts/measure/crb_power_tb.sv $(MEASURE_BENCH)
	TMPDIR=/tmp verilator --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -j 2 --threads 1 --output-split 20000 --top-module crb_power_tb -Itb --Mdir $(MEASURE_POWER)/obj \
	  -o $(notdir $@) $(MEASURE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(MEASURE_POWER)/cells.v \
	  $(MEASURE_SRAM_MODELS) $(MEASURE_VIEWS)/crb_top.v $(MEASURE_VIEWS)/crb_part.v rtl/crb_pkg.sv \
	  $(MEASURE_BENCH) scripts/measure/crb_power_tb.sv > $(MEASURE_POWER)/build.log 2>&1

# $(1) window, $(2) plusargs. The run ends itself once its window is dumped, so its status
# is not read. The window's opening time comes from the run's own line. The trimmed file is
# written beside its target first, so a stopped run leaves no partial file behind.
MEASURE_ACTIVITY = $(MEASURE_POWER_RUN) $(2) +dump=$(basename $@)_raw.saif > $(basename $@)_sim.log 2>&1; \
  start=$$(sed -n 's/^POWER WINDOW $(1): .* from \([0-9]*\) ps .*/\1/p' $(basename $@)_sim.log); \
  grep '^POWER WINDOW' $(basename $@)_sim.log && \
  tclsh scripts/measure/saif_window.tcl $(basename $@)_raw.saif $@.new dut "$$start" && mv $@.new $@

$(MEASURE_POWER)/load.saif: $(MEASURE_POWER_SIM)
	$(call MEASURE_ACTIVITY,load,)

$(MEASURE_POWER)/idle.saif: $(MEASURE_POWER_SIM)
	$(call MEASURE_ACTIVITY,idle,+idle)

$(MEASURE_POWER)/open_gates.saif: $(MEASURE_POWER_SIM) tests/cases/measure_power/open_gates.args
	$(call MEASURE_ACTIVITY,idle,+idle $$(cat tests/cases/measure_power/open_gates.args))

measure-window-bad:
	@mkdir -p $(MEASURE_POWER)
	! tclsh scripts/measure/saif_window.tcl tests/cases/measure_power/early_one.saif \
	  $(MEASURE_POWER)/early_one.saif dut 1000 > $(MEASURE_POWER)/early_one.log 2>&1
	grep 'a net left 0 before the window opened' $(MEASURE_POWER)/early_one.log

$(MEASURE_POWER)/load.log: $(MEASURE_POWER)/load.saif $(MEASURE_VIEWS)/crb_top.spef $(MEASURE_VIEWS)/crb_part.spef
	MEASURE_RUN=load MEASURE_ACTIVITY=$< $(MEASURE_POWER_STA) > $@.new 2>&1; \
	  status=$$?; $(call MEASURE_SHOW,$@.new); test $$status = 0 && mv $@.new $@

MEASURE_LOAD_MW = $$(sed -n 's/^FIGURE load_cell_power_mw //p' $(MEASURE_POWER)/load.log)

measure-power: measure-views-top measure-views-part $(MEASURE_POWER)/load.log $(MEASURE_POWER)/idle.saif
	MEASURE_RUN=idle MEASURE_ACTIVITY=$(MEASURE_POWER)/idle.saif MEASURE_LOAD_MW=$(MEASURE_LOAD_MW) \
	  $(MEASURE_POWER_STA) > $(MEASURE_POWER)/idle.log 2>&1; \
	  status=$$?; $(call MEASURE_SHOW,$(MEASURE_POWER)/idle.log); exit $$status

measure-power-bad: measure-views-top measure-views-part $(MEASURE_POWER)/load.log $(MEASURE_POWER)/open_gates.saif
	! MEASURE_RUN=idle MEASURE_ACTIVITY=$(MEASURE_POWER)/open_gates.saif MEASURE_LOAD_MW=$(MEASURE_LOAD_MW) \
	  $(MEASURE_POWER_STA) > $(MEASURE_POWER)/open_gates.log 2>&1
	$(call MEASURE_SHOW,$(MEASURE_POWER)/open_gates.log)
	grep -q '^POWER FAIL: idle is' $(MEASURE_POWER)/open_gates.log

# TIMING VIEWS
# Each level's Liberty views against flat timing of its own netlist, each corner in sessions of its own.
# The flat session writes the level's figures, and the view session times the view's cell
# alone and compares. Every session runs before the target fails.
MEASURE_VIEW_CHECK := $(MEASURE_OUT)/view_check
MEASURE_VIEW_BAD := $(MEASURE_OUT)/view_check_bad
MEASURE_VIEW_RUNS := crb_part:all:slow crb_part:all:typ crb_part:all:fast \
  crb_top:func:slow crb_top:func:typ crb_top:func:fast crb_top:shift:slow crb_top:shift:typ crb_top:shift:fast

# $(1) folder, $(2) log, then for the view side the view's Liberty without .lib, which is
# read as the late view beside its early view (NAME_early.lib).
MEASURE_VIEW_FLAT = MEASURE_VIEW_OUT=$(1) MEASURE_VIEW_SIDE=flat $(MEASURE_STA) scripts/measure/view_check.tcl \
  > $(2) 2>&1
MEASURE_VIEW_VIEW = MEASURE_VIEW_OUT=$(1) MEASURE_VIEW_SIDE=view MEASURE_VIEW_LIB=$(3).lib \
  MEASURE_VIEW_EARLY_LIB=$(3)_early.lib $(MEASURE_STA) scripts/measure/view_check.tcl > $(2) 2>&1
MEASURE_VIEW_SHOW = grep -E '^(ERROR|FLAT FIGURES)' $(1) || tail -n 5 $(1)

.PHONY: measure-views-check measure-views-check-bad

# Each level, mode and corner runs in the background, and every result is shown before the
# target fails.
measure-views-check: measure-views-top measure-views-part
	@mkdir -p $(MEASURE_VIEW_CHECK); status=0; pids=; for run in $(MEASURE_VIEW_RUNS); do \
	  level=$${run%%:*}; rest=$${run#*:}; mode=$${rest%:*}; corner=$${rest#*:}; \
	  if [ $$level = crb_top ]; then \
	    netlists="$(MEASURE_FLAT)"; view=$(CRB_TOP_VIEW_DIR)/crb_top_$${mode}_$$corner; \
	  else \
	    netlists="$(MEASURE_PART_ALONE)"; view=build/crb_part/views/crb_part_$$corner; \
	  fi; \
	  log=$(MEASURE_VIEW_CHECK)/$${level#crb_}_$${mode}_$$corner; \
	  ( export $$netlists MEASURE_VIEW_LEVEL=$$level MEASURE_VIEW_MODE=$$mode MEASURE_CORNER=$$corner MEASURE_SDC=; \
	    $(call MEASURE_VIEW_FLAT,$(MEASURE_VIEW_CHECK),$${log}_flat.log) && \
	    $(call MEASURE_VIEW_VIEW,$(MEASURE_VIEW_CHECK),$${log}_view.log,$${view}) ) & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(MEASURE_VIEW_RUNS); do \
	  level=$${run%%:*}; rest=$${run#*:}; mode=$${rest%:*}; corner=$${rest#*:}; \
	  log=$(MEASURE_VIEW_CHECK)/$${level#crb_}_$${mode}_$$corner; \
	  echo "$$level $$mode view at $$corner"; \
	  $(call MEASURE_VIEW_SHOW,$${log}_flat.log); \
	  if [ -f $${log}_view.log ]; then $(call MEASURE_SHOW,$${log}_view.log); fi; \
	done; exit $$status

# The fault is planted on copies of the partition's slow view pair, and the same pair
# unchanged must pass, so that the failure comes from the 0.2 ns alone. The late view
# standing in for the early one must fail on its earliest outputs.
measure-views-check-bad: measure-views-part
	@mkdir -p $(MEASURE_VIEW_BAD)
	export $(MEASURE_PART_ALONE) MEASURE_VIEW_LEVEL=crb_part MEASURE_VIEW_MODE=all MEASURE_CORNER=slow MEASURE_SDC=; \
	MEASURE_VIEW_OUT=$(MEASURE_VIEW_BAD) MEASURE_VIEW_BASE=build/crb_part/views/crb_part_slow \
	  $(MEASURE_STA) tests/cases/measure_views/late_view.tcl \
	  > $(MEASURE_VIEW_BAD)/late_view.log 2>&1 && \
	$(call MEASURE_VIEW_FLAT,$(MEASURE_VIEW_BAD),$(MEASURE_VIEW_BAD)/flat.log) && \
	$(call MEASURE_VIEW_VIEW,$(MEASURE_VIEW_BAD),$(MEASURE_VIEW_BAD)/right.log,build/crb_part/views/crb_part_slow) && \
	! $(call MEASURE_VIEW_VIEW,$(MEASURE_VIEW_BAD),$(MEASURE_VIEW_BAD)/late.log,$(MEASURE_VIEW_BAD)/crb_part_late) && \
	! $(call MEASURE_VIEW_VIEW,$(MEASURE_VIEW_BAD),$(MEASURE_VIEW_BAD)/single.log,$(MEASURE_VIEW_BAD)/crb_part_single)
	$(call MEASURE_SHOW,$(MEASURE_VIEW_BAD)/late.log)
	$(call MEASURE_SHOW,$(MEASURE_VIEW_BAD)/single.log)
	grep -q '^VIEW CHECK PASS' $(MEASURE_VIEW_BAD)/right.log
	grep -Eq '^FAIL view_part_slow_output_max_ns 0\.(19|20|21)' $(MEASURE_VIEW_BAD)/late.log
	grep -Eq '^FAIL view_part_slow_output_min_ns 0\.(19|20|21)' $(MEASURE_VIEW_BAD)/late.log
	grep -q '^PASS view_part_slow_input_setup_ns' $(MEASURE_VIEW_BAD)/late.log
	grep -Eq '^FAIL view_part_slow_output_min_optimism_ns 0\.(19|20|21)' $(MEASURE_VIEW_BAD)/late.log
	grep -q '^PASS view_part_slow_output_max_ns' $(MEASURE_VIEW_BAD)/single.log
	grep -q '^FAIL view_part_slow_output_min_optimism_ns' $(MEASURE_VIEW_BAD)/single.log

# PARTITION PIN EDGES
# part-edges writes the edge bounds that the partition's views are written with, from the
# top's database in the build, and measure-part-pins requires every edge of the final top to
# lie inside them. The views hold the ceiling as the maximum transition of every data pin, so
# the top's flow repairs any edge above it.
PART_EDGES := flow/crb_top/part_edges.tcl
PART_EDGE_CEILING := 0.6
PART_EDGES_SOURCE ?= the top's final database in build
MEASURE_PINS = $(MEASURE_TOP_ONLY) MEASURE_PART_LIB=build/crb_part/views/crb_part_$(1).lib MEASURE_CORNER=$(1)
MEASURE_TOP_ONLY = MEASURE_TOP_V=$(MEASURE_VIEWS)/crb_top.v MEASURE_TOP_SPEF=$(MEASURE_VIEWS)/crb_top.spef

.PHONY: part-edges measure-part-pins measure-part-pins-bad
part-edges: measure-views-top
	@mkdir -p $(MEASURE_OUT)/part_pins
	for corner in slow typ fast; do \
	  $(call MEASURE_PINS,$$corner) MEASURE_PINS_ACTION=write MEASURE_PINS_CEILING=$(PART_EDGE_CEILING) \
	    MEASURE_PINS_OUT=$(MEASURE_OUT)/part_pins/edges_$$corner.txt \
	    $(MEASURE_STA) scripts/measure/part_pins.tcl > $(MEASURE_OUT)/part_pins/write_$$corner.log 2>&1 || exit 1; \
	done
	{ echo "# Generated by make part-edges (scripts/measure/part_pins.tcl) from $(PART_EDGES_SOURCE)."; \
	  echo "set part_pin_ceiling $(PART_EDGE_CEILING)"; echo "set part_pin_edges {"; \
	  for corner in slow typ fast; do echo "  $$corner {"; cat $(MEASURE_OUT)/part_pins/edges_$$corner.txt; echo "  }"; done; \
	  echo "}"; } > $(PART_EDGES)

measure-part-pins: measure-views-top
	@mkdir -p $(MEASURE_OUT)/part_pins; status=0; for corner in slow typ fast; do \
	  log=$(MEASURE_OUT)/part_pins/check_$$corner.log; echo "partition pin edges at $$corner"; \
	  $(call MEASURE_PINS,$$corner) MEASURE_PINS_ACTION=check MEASURE_PINS_BOUNDS=$(PART_EDGES) \
	    $(MEASURE_STA) scripts/measure/part_pins.tcl > $$log 2>&1 || status=1; \
	  $(call MEASURE_SHOW,$$log); \
	done; exit $$status

# Bounds with col_data cut below every edge that the top delivers there must fail.
measure-part-pins-bad: measure-views-top
	@mkdir -p $(MEASURE_OUT)/part_pins
	! $(call MEASURE_PINS,slow) MEASURE_PINS_ACTION=check MEASURE_PINS_BOUNDS=tests/cases/part_pins/narrow_edges.tcl \
	  $(MEASURE_STA) scripts/measure/part_pins.tcl > $(MEASURE_OUT)/part_pins/check_bad.log 2>&1
	$(call MEASURE_SHOW,$(MEASURE_OUT)/part_pins/check_bad.log)
	grep -q '^FAIL part_pins_slow_col_data: ' $(MEASURE_OUT)/part_pins/check_bad.log
