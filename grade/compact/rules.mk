# the compact derivative of release 1.1; its stages and checks are the root
# Makefile's, run again with GRADE=compact

COMPACT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=compact

# the derivative's sign-off takes no --release until it passes, so that it may
# stay open on its listed rows while the releases take their release runs
COMPACT_SIGNOFF_ARGS ?=

ifeq ($(GRADE),)

# any stage or check of the derivative from the top: make grade-compact-place
grade-compact-%: eco-tree
	$(COMPACT_MAKE) $*

.PHONY: signoff-compact handoff-1.3 function-check-compact

signoff-compact: eco-tree
	$(COMPACT_MAKE) signoff-base SIGNOFF_ARGS="$(COMPACT_SIGNOFF_ARGS)"

handoff-1.3: eco-tree
	$(COMPACT_MAKE) handoff-1.3

# the checks that need only the sources, on the derivative's configuration
function-check-compact: eco-tree
	signoff run signoff/ddsu_compact.toml --only lock,design,bench -j 4 --out build/ci/function-compact

endif
