# DATELESS DIGEST
# Copies of a real layout that differ in their dates alone must give one digest, and a copy
# with one byte changed must give another. The same holds for a small SPEF. A truncated GDS,
# a SPEF without its date and a file of another kind must be refused.
DIGEST_CHECK := build/digest
DIGEST_SOURCE ?= build/crb_part/final.gds
DIGEST_SCRIPT ?= $(CURDIR)/scripts/eco/dateless_digest.py
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)

.PHONY: dateless-digest-check
dateless-digest-check:
	@test -f $(DIGEST_SOURCE) || { echo "dateless-digest-check: FAIL, $(DIGEST_SOURCE) is missing"; exit 1; }
	rm -rf $(DIGEST_CHECK)
	mkdir -p $(DIGEST_CHECK)
	$(KLAYOUT_PYTHON) tests/cases/eco_digest/copies.py $(DIGEST_SOURCE) $(DIGEST_CHECK)
	! cmp -s $(DIGEST_CHECK)/dated.gds $(DIGEST_CHECK)/undated.gds
	test $$(cmp -l $(DIGEST_CHECK)/dated.gds $(DIGEST_CHECK)/edited.gds | wc -l) -eq 1
	cd $(DIGEST_CHECK) && $(PYTHON) $(DIGEST_SCRIPT) dated.gds undated.gds edited.gds \
	  dated.spef redated.spef edited.spef > digests.txt
	@cd $(DIGEST_CHECK) && status=0; \
	digest() { awk -v name=$$1 '$$2 == name { print $$1 }' digests.txt; }; \
	for pair in dated.gds:undated.gds dated.spef:redated.spef; do \
	  first=$$(digest $${pair%:*}); second=$$(digest $${pair#*:}); \
	  if [ -n "$$first" ] && [ "$$first" = "$$second" ]; then echo "PASS $${pair%:*} and $${pair#*:}: one digest $$first"; \
	  else echo "FAIL $${pair%:*} and $${pair#*:} differ in their dates alone but give '$$first' and '$$second'"; status=1; fi; \
	done; \
	for pair in dated.gds:edited.gds dated.spef:edited.spef; do \
	  first=$$(digest $${pair%:*}); second=$$(digest $${pair#*:}); \
	  if [ -n "$$first" ] && [ -n "$$second" ] && [ "$$first" != "$$second" ]; then \
	    echo "PASS $${pair%:*} and $${pair#*:}: two digests"; \
	  else echo "FAIL $${pair%:*} and $${pair#*:} differ in one value but give '$$first' and '$$second'"; status=1; fi; \
	done; \
	for file in truncated.gds undated.spef other.lef; do \
	  if $(PYTHON) $(DIGEST_SCRIPT) $$file > /dev/null 2> $$file.log; then \
	    echo "FAIL $$file was not refused"; status=1; \
	  elif grep -q "^dateless_digest: $$file " $$file.log; then echo "PASS $$(cat $$file.log)"; \
	  else echo "FAIL $$file was refused without a message"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "DATELESS DIGEST CHECK PASS"; else echo "DATELESS DIGEST CHECK FAIL"; fi; exit $$status
