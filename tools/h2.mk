# Synthesis of the two-table derivative with gatesyn, on the updated kit, by
# the grade's script and settings

H2_SYNTH_SCRIPT := $(GRADE_SYNTH_SCRIPT)
H2_SYNTH_CMD = $(GRADE_SYNTH_CMD)
