# the 1.0 GHz grade of release 1.1; its stages and checks are the root
# Makefile's, run again with GRADE=1ghz

GRADE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=1ghz

# the grade's sign-off takes no --release until it passes, so that it may stay
# open on its listed rows while releases 1.0 and 1.1 take their release runs
GRADE_SIGNOFF_ARGS ?=

ifeq ($(GRADE),)

# any stage or check of the grade from the top: make grade-1ghz-place, grade-1ghz-check-slice
grade-1ghz-%: eco-tree
	$(GRADE_MAKE) $*

.PHONY: signoff-1ghz handoff-1.2 function-check-1ghz

signoff-1ghz: eco-tree
	$(GRADE_MAKE) signoff-base SIGNOFF_ARGS="$(GRADE_SIGNOFF_ARGS)"

handoff-1.2: eco-tree
	$(GRADE_MAKE) handoff-1.2

# the checks that need only the sources, on the grade's configuration
function-check-1ghz: eco-tree
	signoff run signoff/ddsu_1ghz.toml --only lock,design,bench -j 4 --out build/ci/function-1ghz

endif
