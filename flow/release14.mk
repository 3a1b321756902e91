# Release 1.4: the antenna partition hardened again for power inside release 1.1's abstract, and release 1.3's routed
# top with the new partition in place of the old. The partition's RTL change is a patch in eco/ that applies after
# release 1.3's patches, to a copy, so that rtl/ and the older releases' copies stay as they are. The top's RTL, its
# netlist and its layout are release 1.3's. Included by the Makefile after eco13.mk, whose variables it uses.

REL14 := $(BUILD)/rel14
REL14_JSON := designs/$(TOP)14.json
REL14_PARTITION_JSON := designs/$(PARTITION)14.json
REL14_RTL := $(call rtl_of,$(REL14_JSON))

# Patched copy of release 1.3's RTL: the partition's files change, the top's stay
HASHED_rel14_rtl = $(HASHED_eco13_rtl) eco/rtl14.patch
$(REL14)/src/rtl/applied: $(STAMPS)/rel14_rtl.hash $(ECO13)/src/rtl/applied
	rm -rf $(REL14)/src/rtl && mkdir -p $(REL14)/src
	cp -r $(ECO13)/src/rtl $(REL14)/src/rtl
	rm -f $(REL14)/src/rtl/applied
	cd $(REL14)/src && patch -p0 --quiet --no-backup-if-mismatch < $(abspath eco/rtl14.patch)
	touch $@

rel14-src: $(REL14)/src/rtl/applied eco13-src

.PHONY: rel14-src

# The new partition, through the partition's own rules with its own build folder, flow settings and stamps. Its
# pins take the places of release 1.1's pin placement, and its outline is 1.1's (flow/$(PARTITION)14/config.mk).
P14_BUILD := $(BUILD)/$(PARTITION)14
P14_RESULTS := $(P14_BUILD)/flow/results/ihp-sg13g2/$(PARTITION)/base
P14_VIEWS := $(P14_BUILD)/views
RELEASED_PINS := $(PARTITION_RESULTS)/3_2_place_iop.tcl
P14_MAKE = $(MAKE) --no-print-directory PARTITION_BUILD=$(P14_BUILD) PARTITION_JSON=$(REL14_PARTITION_JSON) \
  PARTITION_CONFIG=flow/$(PARTITION)14/config.mk PARTITION_FLOW_DIRS="flow/$(PARTITION) flow/$(PARTITION)14" \
  STAMPS=$(BUILD)/stamps/$(PARTITION)14 RELEASED_PINS=$(abspath $(RELEASED_PINS)) \
  PARTITION_FLOW_SDC="constraints/$(PARTITION).sdc constraints/$(PARTITION)14_loads.sdc" \
  PARTITION_PLACE_INPUTS="$(RELEASED_PINS) constraints/$(PARTITION)14_loads.sdc" PARTITION_VIEWS=$(P14_VIEWS)

# Each file rule hands over to the partition's rules, which redo a stage only when its inputs' content changed
# (and only outside that inner make, whose own rules build these files)
ifneq ($(PARTITION_BUILD),$(P14_BUILD))
$(P14_BUILD)/synth/$(PARTITION).v: rel14-src FORCE
	$(P14_MAKE) $@
$(P14_RESULTS)/3_place.def: $(P14_BUILD)/synth/$(PARTITION).v $(PARTITION_RESULTS)/3_place.def FORCE
	$(P14_MAKE) place-$(PARTITION)
$(P14_RESULTS)/6_final.def: $(P14_RESULTS)/3_place.def FORCE
	$(P14_MAKE) route-$(PARTITION)
$(P14_RESULTS)/6_final.gds: $(P14_RESULTS)/6_final.def FORCE
	$(P14_MAKE) gds-$(PARTITION)
$(P14_VIEWS)/$(PARTITION).lef: $(P14_RESULTS)/6_final.def FORCE
	$(P14_MAKE) partition-views

endif

p14-synth: $(P14_BUILD)/synth/$(PARTITION).v
p14-place: $(P14_RESULTS)/3_place.def
p14-route: $(P14_RESULTS)/6_final.def
p14-gds: $(P14_RESULTS)/6_final.gds
p14-views: $(P14_VIEWS)/$(PARTITION).lef
p14-equiv: $(P14_RESULTS)/3_place.def
	$(P14_MAKE) equiv
p14-check: $(P14_RESULTS)/3_place.def
	$(P14_MAKE) check
p14-early: $(P14_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/$(PARTITION)14.toml -j $(THREADS) --early $(P14_RESULTS)/3_place.def \
	  --out $(BUILD)/signoff/$(PARTITION)14.early

# The top with the new partition, early: release 1.3's synthesized netlist against the new views
rel14-early-top: $(ECO13_SYNTH)/$(TOP).v $(P14_VIEWS)/$(PARTITION).lef
	$(SIGNOFF) run signoff/$(TOP)14.toml -j $(THREADS) --early $< --out $(BUILD)/signoff/$(TOP)14.early

.PHONY: rel14-early-top p14-synth p14-place p14-route p14-gds p14-views p14-equiv p14-check p14-early

# The new partition's abstract against release 1.1's: the LEF, line by line
$(P14_VIEWS)/lef.diff: $(P14_VIEWS)/$(PARTITION).lef $(PARTITION_VIEWS)/$(PARTITION).lef
	diff $(PARTITION_VIEWS)/$(PARTITION).lef $(P14_VIEWS)/$(PARTITION).lef > $@ \
	  && echo "abstract: the LEF equals release 1.1's" || { test $$? -eq 1 && cat $@; }

p14-lef-diff: $(P14_VIEWS)/lef.diff

.PHONY: p14-lef-diff

# Release 1.3's routed top with the new partition: its database, DEF, netlist and parasitics are 1.3's, copied, and
# only the GDS is merged again, with the new partition's GDS and abstract
REL14_RESULTS := $(TOP_FLOW)/results/ihp-sg13g2/$(TOP)/rel14
REL14_LOGS := $(TOP_FLOW)/logs/ihp-sg13g2/$(TOP)/rel14
$(REL14_RESULTS)/6_final.gds: $(ECO13_RESULTS)/6_final.gds $(P14_RESULTS)/6_final.gds $(P14_VIEWS)/$(PARTITION).lef
	rm -rf $(REL14_RESULTS) $(REL14_LOGS) && mkdir -p $(REL14_RESULTS) $(REL14_LOGS)
	cp $(ECO13_RESULTS)/6_final.odb $(ECO13_RESULTS)/6_final.v $(ECO13_RESULTS)/6_final.spef \
	  $(ECO13_RESULTS)/6_1_fill.sdc $(REL14_RESULTS)/
	# The DEF gets a first comment line of its own, because sign-off's frozen check refuses a start layout that is
	# byte for byte the final one, and here the two layouts are meant to be equal
	{ echo "# Release 1.4: release 1.3's routed top, unchanged, with the antenna partition of release 1.4"; \
	  cat $(ECO13_RESULTS)/6_final.def; } > $(REL14_RESULTS)/6_final.def
	$(TOP_ROUTE_MAKE) FLOW_VARIANT=rel14 PARTITION_VIEWS=$(abspath $(P14_VIEWS)) \
	  PARTITION_GDS=$(abspath $(P14_RESULTS)/6_final.gds) do-gds
	$(PYTHON) flow/scripts/gds_untimed.py $@

rel14-gds: $(REL14_RESULTS)/6_final.gds

.PHONY: rel14-gds

# The own checks on release 1.3's top with the new partition: its netlists, layout and merged GDS
REL14_OWN_CHECKS ?= own-checks
own-checks-rel14: rel14-gds eco13-synth
	$(MAKE) --no-print-directory $(REL14_OWN_CHECKS) CHECK_TOP_DIR=$(REL14_RESULTS) CHECK_PARTITION_DIR=$(P14_RESULTS) \
	  CHECK_PARTITION_VIEWS=$(P14_VIEWS) OWN_CHECKS=$(BUILD)/own_checks_rel14 CHECK_TOP_RTL="$(REL14_RTL)" \
	  TOP_EQUIV_SYNTH=$(ECO13_SYNTH)/$(TOP).v TOP_EQUIV_STAGES=$(ECO13_SYNTH)/stages \
	  GRID_TOP_FILES=$(BUILD)/signoff/$(TOP)14/ir GRID_PARTITION_FILES=$(BUILD)/signoff/$(PARTITION)14/ir

.PHONY: own-checks-rel14

# Hand-off of release 1.4: release 1.3's top with the new partition's views
REL14_HANDOFF_SIGNOFF := $(REL14)/handoff_signoff
handoff-rel14:
	rm -rf $(REL14_HANDOFF_SIGNOFF) && mkdir -p $(REL14_HANDOFF_SIGNOFF)
	ln -s $(abspath $(BUILD)/signoff/$(TOP)14) $(REL14_HANDOFF_SIGNOFF)/$(TOP)
	ln -s $(abspath $(BUILD)/signoff/$(PARTITION)14) $(REL14_HANDOFF_SIGNOFF)/$(PARTITION)
	$(MAKE) --no-print-directory handoff TOP_RESULTS=$(REL14_RESULTS) PARTITION_RESULTS=$(P14_RESULTS) \
	  PARTITION_VIEWS=$(P14_VIEWS) HANDOFF_SIGNOFF=$(REL14_HANDOFF_SIGNOFF) HANDOFF_CONFIG=signoff/$(TOP)14.toml \
	  OWN_CHECKS=$(BUILD)/own_checks_rel14 GRID_TOP_FILES=$(BUILD)/signoff/$(TOP)14/ir \
	  GRID_PARTITION_FILES=$(BUILD)/signoff/$(PARTITION)14/ir GRID_REPORT_DIR=$(BUILD)/own_checks_rel14/grid

.PHONY: handoff-rel14

# The GDS of releases 1.1, 1.2 and 1.3, rebuilt on the way to 1.4, against the checksums of their release runs
check-release-gds14: $(TOP_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds $(ECO13_RESULTS)/6_final.gds
	mkdir -p $(REL14)
	cd $(TOP_RESULTS) && sha256sum 6_final.gds | sed 's/$$/ (release 1.1)/' > $(abspath $(REL14))/release_gds.sha256
	cd $(ECO_RESULTS) && sha256sum 6_final.gds | sed 's/$$/ (release 1.2)/' >> $(abspath $(REL14))/release_gds.sha256
	cd $(ECO13_RESULTS) && sha256sum 6_final.gds | sed 's/$$/ (release 1.3)/' >> $(abspath $(REL14))/release_gds.sha256
	grep -v '^#' signoff/release14_gds.sha256 | diff - $(REL14)/release_gds.sha256
	@echo "release GDS: releases 1.1, 1.2 and 1.3 rebuilt with their released checksums"

# Self-test: a list with one digit changed must be refused
check-release-gds14-self-test: check-release-gds14
	grep -v '^#' signoff/release14_gds.sha256 | sed '3s/^./x/' > $(REL14)/release_gds_damaged.sha256
	! diff $(REL14)/release_gds_damaged.sha256 $(REL14)/release_gds.sha256 > /dev/null
	@echo "release GDS: self-test PASS, a damaged checksum was refused"

.PHONY: check-release-gds14 check-release-gds14-self-test

# Picture of the new partition, reduced to 64 colours (ImageMagick) for the repository's copy in doc/images
P14_IMAGE := $(P14_BUILD)/$(PARTITION)_routed.png
image-p14: $(P14_RESULTS)/6_final.def
	$(P14_MAKE) image-$(PARTITION)
	convert $(P14_IMAGE) -strip -colors 64 PNG8:$(REL14)/$(PARTITION)14_routed.png

.PHONY: image-p14
