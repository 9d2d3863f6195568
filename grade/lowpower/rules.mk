# the low-power build of release 1.1; its stages and checks are the root
# Makefile's, run again with GRADE=lowpower

LOWPOWER_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=lowpower

# the build's sign-off takes no --release until it passes, so that it may stay
# open on its listed rows while the releases take their release runs
LOWPOWER_SIGNOFF_ARGS ?=

ifeq ($(GRADE),)

# any stage or check of the build from the top: make grade-lowpower-place
grade-lowpower-%: eco-tree
	$(LOWPOWER_MAKE) $*

.PHONY: signoff-lowpower handoff-1.4 function-check-lowpower

signoff-lowpower: eco-tree
	$(LOWPOWER_MAKE) signoff-base SIGNOFF_ARGS="$(LOWPOWER_SIGNOFF_ARGS)"

handoff-1.4: eco-tree
	$(LOWPOWER_MAKE) handoff-1.4

# the checks that need only the sources, on the build's configuration and patched copy
function-check-lowpower: eco-tree
	$(LOWPOWER_MAKE) grade-tree
	signoff run signoff/ddsu_lowpower.toml --only lock,design,bench -j 4 --out build/ci/function-lowpower

endif
