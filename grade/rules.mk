# the synthesis copy of a grade or derivative: release 1.1's patched RTL with the
# build's own patches on top in order (GRADE_RTL_PATCH), and the release constraints and the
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
	for patch in $(GRADE_RTL_PATCH); do (cd $(SYNTH_TREE) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; done
	touch $@

.PHONY: grade-tree
grade-tree: $(GRADE_TREE_STAMP)

$(SYNTH_STAMP): | $(GRADE_TREE_STAMP)

endif

# the top-level targets of a grade or derivative, whose stages and checks are the
# root Makefile's run again with GRADE set:
# $(call grade_targets,GRADE,RELEASE,SIGNOFF_ARGUMENTS_VARIABLE)
# A build's sign-off takes no --release until it passes, so that it may stay open
# on its listed rows while the releases take their release runs.
define grade_targets
$(3) ?=

grade-$(1)-%: eco-tree
	$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) GRADE=$(1) $$*

.PHONY: signoff-$(1) handoff-$(2) function-check-$(1)

signoff-$(1): eco-tree
	$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) GRADE=$(1) signoff-base SIGNOFF_ARGS="$$($(3))"

handoff-$(2): eco-tree
	$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) GRADE=$(1) handoff-$(2)

# the checks that need only the sources, on the build's configuration and copy
function-check-$(1): eco-tree
	$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) GRADE=$(1) grade-tree
	signoff run signoff/ddsu_$(1).toml --only lock,design,bench -j 4 --out build/ci/function-$(1)
endef

ifeq ($(GRADE),)
$(eval $(call grade_targets,1ghz,1.2,GRADE_SIGNOFF_ARGS))
$(eval $(call grade_targets,compact,1.3,COMPACT_SIGNOFF_ARGS))
$(eval $(call grade_targets,lowpower,1.4,LOWPOWER_SIGNOFF_ARGS))
$(eval $(call grade_targets,widemem,1.5,WIDEMEM_SIGNOFF_ARGS))
endif
