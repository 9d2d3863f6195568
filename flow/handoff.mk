# the set that chip integration receives, from the views and the routed database of make signoff
SIGNOFF_RUN ?=
HANDOFF_VIEWS := ddsu.gds ddsu.lef ddsu.v func.sdc shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),ddsu_$(corner).lib ddsu_$(corner).spef)

# $(call handoff_set,FOLDER,VIEWS,SLICE_REPORTS,CONFIG,REPORT,RELEASE)
# The sign-off run is not started here. Its report must already judge this GDS, and
# the copies keep their times so that the manifest can tell a stale report.
define handoff_set
rm -rf $(1)
mkdir -p $(1)
cp -p $(addprefix $(2)/,$(HANDOFF_VIEWS)) $(1)/
cp -p flow/slice.tcl $(3)/slice.txt $(3)/slice_check.txt $(1)/
$(if $(HANDOFF_SLICE_PLACEMENT),cp -p $(HANDOFF_SLICE_PLACEMENT) $(1)/slice_placement.tcl)
cp -p model/seed_table.py $(1)/
python3 model/seed_table.py -o $(1)/seed_table.hex
cmp model/seed_table.hex $(1)/seed_table.hex || { echo "seed table: model/seed_table.hex differs from its generator"; exit 1; }
python3 scripts/manifest.py $(1) --report $(5) --config $(4) --gds ddsu.gds --run "$(SIGNOFF_RUN)" --release $(6) \
	|| { rm -rf $(1); exit 1; }
cat $(1)/MANIFEST.txt
endef

# a build whose own script places the slices ships it beside the released one
HANDOFF_SLICE_PLACEMENT ?=
HANDOFF_RELEASE ?= 1.0
.PHONY: handoff handoff-$(HANDOFF_RELEASE)

# release 1.1, from the ECO's database
handoff: check-$(SI_NAME)-slice | $(SI_VIEWS_STAMP)
	$(call handoff_set,$(CURDIR)/build/handoff,$(SI_VIEWS_DIR),$(SI_REPORTS),$(SI_CONFIG),build/signoff/ddsu_$(SI_NAME)/report.json,1.1)

# release 1.0, or a grade's release, from its own routed database
handoff-$(HANDOFF_RELEASE): check-slice | $(VIEWS_STAMP)
	$(call handoff_set,$(CURDIR)/build/handoff-$(HANDOFF_RELEASE),$(VIEWS_DIR),$(ECO_REPORTS),$(SIGNOFF_CONFIG),build/signoff/$(SIGNOFF_NAME)/report.json,$(HANDOFF_RELEASE))
