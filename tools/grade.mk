# RELEASE 1.2 GRADE
# Kept apart from tools.mk, whose content is an input of every stage of release 1.0.

# The frozen synthesis script reads flow/sdc/func.sdc from its working folder, so the grade's
# synthesis runs in a folder in which that name holds the grade's constraints.
# Words: working folder, netlist, stages folder, report folder, LANES, RTL files (all absolute)
GRADE_SYNTHESIZE = grade_synthesize() { folder=$$1; shift; (cd $$folder && SYNTH_THREADS=$(SYNTH_THREADS) gatesyn $(CURDIR)/tools/synth.tcl "$$@"); }; grade_synthesize
