# synthesis of a patched copy of the sources, from the copy's own folder, with
# synth.tcl's settings from the environment if any are given:
# $(call COPY_SYNTH_CMD,COPY_FOLDER,OUTPUT_FOLDER[,SETTINGS])
COPY_SYNTH_CMD = cd $(1) && $(if $(3),env $(3) )$(SYNTH_EXE) --run-record $(2)/run.json $(CURDIR)/tools/synth.tcl $(2) $(DIGITS_PER_PASS) > $(2)/synth.log 2>&1
