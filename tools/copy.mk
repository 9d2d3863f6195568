# synthesis of a patched copy of the sources, from the copy's own folder:
# $(call COPY_SYNTH_CMD,COPY_FOLDER,OUTPUT_FOLDER)
COPY_SYNTH_CMD = cd $(1) && $(SYNTH_EXE) --run-record $(2)/run.json $(CURDIR)/tools/synth.tcl $(2) $(DIGITS_PER_PASS) > $(2)/synth.log 2>&1
