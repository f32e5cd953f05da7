# Fast corner timing model with aging

# Write the model as make views does, but with the constraints in the slow
# role, which puts the aging factor on the late cell delays (1.092, and
# 1.144 on the SRAMs). LIBERTY_FILE names the copy.
set ff_model_role slow
set ff_model_file $::env(LIBERTY_FILE)
source [file dirname [info script]]/../../../flow/stages/views_ff.tcl
