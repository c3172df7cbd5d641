# RELEASE 1.2 BASE CHECK
# The ECO is made on the rebuilt base, which must give the netlists and abstracts of release
# 1.2 byte for byte. The netlists are written from the final databases as the hand-off writes
# them. GDS and SPEF are not compared, because they carry their write date.
ECO_BASE := build/eco/base
ECO_BASE_LOGS := build/eco/base-logs
ECO_BASE_MANIFEST := runs/handoff-manifest.txt
ECO_BASE_FILES := ./crb_part/crb_part.v ./crb_part/crb_part.lef ./crb_top/crb_top.v ./crb_top/crb_top.lef
ECO_BASE_CHECK = $(PYTHON) scripts/eco/base_check.py

.PHONY: eco-base-files eco-base-check eco-base-check-bad
eco-base-files:
	@for file in build/crb_part/final.odb build/crb_top/final.odb build/crb_part/views/crb_part.lef \
	  build/crb_top/views/crb_top.lef; do \
	  test -f $$file || { echo "eco-base-files: FAIL, $$file is missing"; exit 1; }; \
	done
	rm -rf $(ECO_BASE) $(ECO_BASE_LOGS)
	mkdir -p $(ECO_BASE)/crb_part $(ECO_BASE)/crb_top $(ECO_BASE_LOGS)
	for level in crb_part crb_top; do \
	  HANDOFF_ODB=build/$$level/final.odb HANDOFF_NETLIST=$(ECO_BASE)/$$level/$$level.v \
	    openroad -no_init -no_splash -threads 1 -exit scripts/handoff/netlist.tcl \
	    > $(ECO_BASE_LOGS)/$${level}_netlist.log 2>&1 || { tail -n 5 $(ECO_BASE_LOGS)/$${level}_netlist.log; exit 1; }; \
	  cp build/$$level/views/$$level.lef $(ECO_BASE)/$$level/$$level.lef || exit 1; \
	done

eco-base-check: eco-base-files
	$(ECO_BASE_CHECK) $(ECO_BASE_MANIFEST) $(ECO_BASE) $(ECO_BASE_FILES)

# Each fault is planted in a copy of the base files or of the manifest: one line of the top's
# abstract edited, the partition's netlist removed, the top's netlist line deleted. The check
# must fail on each and name the file.
ECO_BASE_BAD := build/eco/base-bad

eco-base-check-bad: eco-base-files
	rm -rf $(ECO_BASE_BAD)
	mkdir -p $(ECO_BASE_BAD)

	cp -r $(ECO_BASE) $(ECO_BASE_BAD)/edited
	sed -f tests/cases/eco_base/top_lef_size.sed $(ECO_BASE)/crb_top/crb_top.lef > $(ECO_BASE_BAD)/edited/crb_top/crb_top.lef
	test $$(diff $(ECO_BASE)/crb_top/crb_top.lef $(ECO_BASE_BAD)/edited/crb_top/crb_top.lef | grep -c '^[<>]') -eq 2
	! $(ECO_BASE_CHECK) $(ECO_BASE_MANIFEST) $(ECO_BASE_BAD)/edited $(ECO_BASE_FILES) > $(ECO_BASE_BAD)/edited.log
	grep '^FAIL ./crb_top/crb_top.lef: sha256 .* differs from the release' $(ECO_BASE_BAD)/edited.log
	grep '^ECO BASE CHECK FAIL' $(ECO_BASE_BAD)/edited.log

	cp -r $(ECO_BASE) $(ECO_BASE_BAD)/removed
	rm $(ECO_BASE_BAD)/removed/crb_part/crb_part.v
	! $(ECO_BASE_CHECK) $(ECO_BASE_MANIFEST) $(ECO_BASE_BAD)/removed $(ECO_BASE_FILES) > $(ECO_BASE_BAD)/removed.log
	grep '^FAIL ./crb_part/crb_part.v: .* is missing' $(ECO_BASE_BAD)/removed.log
	grep '^ECO BASE CHECK FAIL' $(ECO_BASE_BAD)/removed.log

	grep -v ' \./crb_top/crb_top\.v$$' $(ECO_BASE_MANIFEST) > $(ECO_BASE_BAD)/manifest.txt
	test $$(wc -l < $(ECO_BASE_BAD)/manifest.txt) -eq $$(($$(wc -l < $(ECO_BASE_MANIFEST)) - 1))
	! $(ECO_BASE_CHECK) $(ECO_BASE_BAD)/manifest.txt $(ECO_BASE) $(ECO_BASE_FILES) > $(ECO_BASE_BAD)/unlisted.log
	grep '^FAIL ./crb_top/crb_top.v: no line for it in' $(ECO_BASE_BAD)/unlisted.log
	grep '^ECO BASE CHECK FAIL' $(ECO_BASE_BAD)/unlisted.log
	@echo "ECO BASE CHECK BAD CASES PASS: an edited, a missing and an unlisted file each failed"

# LAYER COMPARISON
# Every layer of the top's base and ECO layouts, with the XOR area of its shapes and the
# count of moved or renamed texts. The comparison of the top takes about two minutes.
ECO_LAYERS = $(KLAYOUT_PYTHON) scripts/eco/gds_layers.py

.PHONY: eco-layers eco-layers-check
eco-layers:
	@for file in build/crb_top/final.gds build/crb_top/eco.gds; do \
	  test -f $$file || { echo "eco-layers: FAIL, $$file is missing"; exit 1; }; \
	done
	@mkdir -p build/eco
	@$(ECO_LAYERS) build/crb_top/final.gds build/crb_top/eco.gds crb_top > build/eco/layers.txt; \
	  status=$$?; tail -n 1 build/eco/layers.txt; exit $$status

# One Metal3 wire of the partition's top cell is moved by 5 um in a copy, and the comparison
# must name Metal3 alone. A missing top cell and a file that is no layout must stop it.
ECO_LAYERS_CHECK := build/eco/layers-check

eco-layers-check:
	@test -f build/crb_part/final.gds || { echo "eco-layers-check: FAIL, build/crb_part/final.gds is missing"; exit 1; }
	rm -rf $(ECO_LAYERS_CHECK)
	mkdir -p $(ECO_LAYERS_CHECK)
	$(KLAYOUT_PYTHON) tests/cases/eco_layers/move_shape.py build/crb_part/final.gds $(ECO_LAYERS_CHECK)/moved.gds 30/0 5
	$(ECO_LAYERS) build/crb_part/final.gds $(ECO_LAYERS_CHECK)/moved.gds > $(ECO_LAYERS_CHECK)/moved.txt
	grep -x 'GDS LAYERS DIFFER: 1 of [0-9]* layers of crb_part: 30/0 Metal3.drawing ([0-9]* s)' $(ECO_LAYERS_CHECK)/moved.txt
	test $$(grep -c '^[0-9]*/[0-9]* .* differs ' $(ECO_LAYERS_CHECK)/moved.txt) -eq 1

	! $(ECO_LAYERS) build/crb_part/final.gds $(ECO_LAYERS_CHECK)/moved.gds crb_none > $(ECO_LAYERS_CHECK)/no_top.txt
	grep -x 'GDS LAYERS ERROR: build/crb_part/final.gds has no cell crb_none' $(ECO_LAYERS_CHECK)/no_top.txt

	printf 'not a layout\n' > $(ECO_LAYERS_CHECK)/text.gds
	! $(ECO_LAYERS) build/crb_part/final.gds $(ECO_LAYERS_CHECK)/text.gds > $(ECO_LAYERS_CHECK)/unreadable.txt
	grep '^GDS LAYERS ERROR: cannot read $(ECO_LAYERS_CHECK)/text.gds' $(ECO_LAYERS_CHECK)/unreadable.txt
	@echo "ECO LAYERS CHECK PASS: the moved Metal3 wire was found alone, a missing top cell and an unreadable file failed"
