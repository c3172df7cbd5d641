# STRICT ANTENNA CHECK
# The sign-off command's antenna check and the kit's antenna deck count a gate as protected
# whenever a diode is anywhere on its net, even when the diode is joined to it only by a higher
# metal, which is laid after the lower metal is etched. The strict deck counts a diode at a
# layer only where that layer or a lower one joins it to the gate. It is made at run time from
# the kit's antenna deck by three edits, and each edit must have taken. The kit's rule is a
# ratio of 200; a gate up to 220 is listed as marginal and stands, and any gate over 220, or
# any item of another antenna rule, fails (scripts/antenna/strict_report.py).
#
# The deck runs on the final GDS of both levels, one KLayout process each, side by side (the top takes about 12 minutes). ANTENNA_LAYOUTS names each run as
# name:topcell:gds.
ANTENNA_BUILD := build/antenna
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DECK := $(ANTENNA_BUILD)/strict.drc
ANTENNA_RULE ?= 200
ANTENNA_STANDING ?= 220
ANTENNA_LAYOUTS ?= crb_part:crb_part:build/crb_part/final.gds crb_top:crb_top:build/crb_top/final.gds
ANTENNA_JUDGE = python3 scripts/antenna/strict_report.py --rule $(ANTENNA_RULE) --standing $(ANTENNA_STANDING)

# One deck run: $(1) name, $(2) top cell, $(3) GDS, $(4) deck. The log ends with the exit status.
ANTENNA_RUN = { klayout -b -r $(4) -rd input=$(CURDIR)/$(3) -rd topcell=$(2) \
  -rd report=$(CURDIR)/$(ANTENNA_BUILD)/$(1).lyrdb > $(ANTENNA_BUILD)/$(1).log 2>&1; \
  echo "rc=$$?" >> $(ANTENNA_BUILD)/$(1).log; }

.PHONY: antenna-deck antenna-strict antenna-strict-bad
antenna-deck:
	@mkdir -p $(ANTENNA_BUILD)
	@test -f $(ANTENNA_KIT_DECK) || { echo "antenna-deck: FAIL, $(ANTENNA_KIT_DECK) is missing"; exit 1; }
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(dir $(ANTENNA_KIT_DECK))'|" $(ANTENNA_KIT_DECK) > $(ANTENNA_DECK)
	@edits=$$(diff $(ANTENNA_KIT_DECK) $(ANTENNA_DECK) | grep -c '^>'); \
	grep -q "put('has_diode', 0)" $(ANTENNA_DECK) && grep -q '"d" => diode, var =>' $(ANTENNA_DECK) && \
	grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_DECK) && grep -q "^script_dir = '/" $(ANTENNA_DECK) && \
	test $$edits -eq 4 || { echo "antenna-deck: FAIL, the kit's deck did not take the edits ($$edits lines changed)"; exit 1; }

antenna-strict: SHELL := /bin/bash
antenna-strict: antenna-deck
	@for layout in $(ANTENNA_LAYOUTS); do \
	  gds=$${layout##*:}; test -f $$gds || { echo "antenna-strict: FAIL, $$gds is missing"; exit 1; }; \
	done
	@pids=; for layout in $(ANTENNA_LAYOUTS); do \
	  name=$${layout%%:*}; rest=$${layout#*:}; top=$${rest%%:*}; gds=$${rest#*:}; \
	  rm -f $(ANTENNA_BUILD)/$$name.lyrdb; \
	  $(call ANTENNA_RUN,$$name,$$top,$$gds,$(ANTENNA_DECK)) & pids="$$pids $$!"; \
	done; wait $$pids
	@status=0; for layout in $(ANTENNA_LAYOUTS); do \
	  name=$${layout%%:*}; \
	  $(ANTENNA_JUDGE) --name $$name --report $(ANTENNA_BUILD)/$$name.lyrdb --log $(ANTENNA_BUILD)/$$name.log \
	    | tee $(ANTENNA_BUILD)/$$name.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$status

# A gate whose only diode is joined through Metal2 (tests/cases/antenna/bad_gds.py): the
# kit's deck must pass it and the strict deck must fail it. A missing report and a log cut
# before the last rule must fail too.
antenna-strict-bad: SHELL := /bin/bash
antenna-strict-bad: antenna-deck
	$(KLAYOUT_PYTHON) tests/cases/antenna/bad_gds.py $(ANTENNA_BUILD)/bad.gds
	rm -f $(ANTENNA_BUILD)/bad_kit.lyrdb $(ANTENNA_BUILD)/bad_strict.lyrdb
	$(call ANTENNA_RUN,bad_kit,antenna_bad,$(ANTENNA_BUILD)/bad.gds,$(ANTENNA_KIT_DECK))
	$(call ANTENNA_RUN,bad_strict,antenna_bad,$(ANTENNA_BUILD)/bad.gds,$(ANTENNA_DECK))
	$(ANTENNA_JUDGE) --name bad_kit --report $(ANTENNA_BUILD)/bad_kit.lyrdb --log $(ANTENNA_BUILD)/bad_kit.log
	! $(ANTENNA_JUDGE) --name bad_strict --report $(ANTENNA_BUILD)/bad_strict.lyrdb \
	  --log $(ANTENNA_BUILD)/bad_strict.log > $(ANTENNA_BUILD)/bad_strict.txt
	cat $(ANTENNA_BUILD)/bad_strict.txt
	grep -q '^FAIL strict_antenna_bad_strict: 1 gate shapes over 220' $(ANTENNA_BUILD)/bad_strict.txt
	! $(ANTENNA_JUDGE) --name bad_missing --report $(ANTENNA_BUILD)/none.lyrdb \
	  --log $(ANTENNA_BUILD)/bad_strict.log > $(ANTENNA_BUILD)/bad_missing.txt
	grep -q '^FAIL strict_antenna_bad_missing: unreadable report' $(ANTENNA_BUILD)/bad_missing.txt
	grep -v 'Executing rule Ant.i' $(ANTENNA_BUILD)/bad_strict.log > $(ANTENNA_BUILD)/bad_cut.log
	! $(ANTENNA_JUDGE) --name bad_cut --report $(ANTENNA_BUILD)/bad_strict.lyrdb \
	  --log $(ANTENNA_BUILD)/bad_cut.log > $(ANTENNA_BUILD)/bad_cut.txt
	grep -q '^FAIL strict_antenna_bad_cut: the deck' $(ANTENNA_BUILD)/bad_cut.txt
	@echo "ANTENNA STRICT BAD CASES PASS: the kit's deck passed the gate, the strict deck failed it, a missing report and a cut log failed"
