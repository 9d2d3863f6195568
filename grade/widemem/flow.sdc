# flow constraints of the wide-memory derivative: the compact derivative's, which
# source release 1.0's, and the 256x128 SRAM's derate
source grade/compact/flow.sdc
source grade/widemem/sram.sdc
