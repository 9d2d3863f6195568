# the set that chip integration receives, from the views and the routed database of make signoff
HANDOFF_DIR := $(CURDIR)/build/handoff
SIGNOFF_CONFIG := signoff/ddsu.toml
SIGNOFF_REPORT := build/signoff/ddsu/report.json
SIGNOFF_RUN ?=
HANDOFF_VIEWS := ddsu.gds ddsu.lef ddsu.v func.sdc shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),ddsu_$(corner).lib ddsu_$(corner).spef)

.PHONY: handoff

# The sign-off run is not started here. Its report must already judge this GDS, and
# the copies keep their times so that the manifest can tell a stale report.
handoff: check-slice | $(VIEWS_STAMP)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp -p $(addprefix $(VIEWS_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/
	cp -p flow/slice.tcl $(ECO_REPORTS)/slice.txt $(ECO_REPORTS)/slice_check.txt $(HANDOFF_DIR)/

	cp -p model/seed_table.py $(HANDOFF_DIR)/
	python3 model/seed_table.py -o $(HANDOFF_DIR)/seed_table.hex
	cmp model/seed_table.hex $(HANDOFF_DIR)/seed_table.hex || { echo "seed table: model/seed_table.hex differs from its generator"; exit 1; }

	python3 scripts/manifest.py $(HANDOFF_DIR) --report $(SIGNOFF_REPORT) --config $(SIGNOFF_CONFIG) --gds ddsu.gds --run "$(SIGNOFF_RUN)" \
		|| { rm -rf $(HANDOFF_DIR); exit 1; }
	cat $(HANDOFF_DIR)/MANIFEST.txt
