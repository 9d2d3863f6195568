# the synthesis copy of a grade or derivative: release 1.1's patched RTL with the
# build's own patch on top (GRADE_RTL_PATCH), and the release constraints and the
# grade's own constraint files beside it, so that a grade's file may source a
# release file by the same relative path
ifneq ($(GRADE),)

GRADE_SDC_FILES ?= $(FLOW_SDC) $(CROSSINGS_SDC_FILE)
GRADE_TREE_KEY := $(call key,$(GRADE) $(SI_TREE_KEY),$(GRADE_SDC_FILES) $(GRADE_TREE_EXTRA) $(GRADE_RTL_PATCH))
GRADE_TREE_STAMP := $(SYNTH_TREE)/stamp-$(GRADE_TREE_KEY)

$(GRADE_TREE_STAMP): | $(SI_TREE_STAMP)
	rm -rf $(SYNTH_TREE)
	mkdir -p $(SYNTH_TREE)/$(GRADE_DIR)
	cp -r $(SI_BUILD)/rtl $(SYNTH_TREE)/
	$(if $(GRADE_TREE_EXTRA),cp -r --parents $(GRADE_TREE_EXTRA) $(SYNTH_TREE)/)
	$(if $(GRADE_SDC_FILES),cp $(GRADE_SDC_FILES) $(SYNTH_TREE)/$(GRADE_DIR)/)
	$(if $(GRADE_RTL_PATCH),cd $(SYNTH_TREE) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$(GRADE_RTL_PATCH))
	touch $@

.PHONY: grade-tree
grade-tree: $(GRADE_TREE_STAMP)

$(SYNTH_STAMP): | $(GRADE_TREE_STAMP)

endif
