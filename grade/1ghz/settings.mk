# the 1.0 GHz grade: release 1.1's patched sources, built again from synthesis
# with the grade's constraints and settings
include grade/settings.mk
HANDOFF_RELEASE := 1.2
