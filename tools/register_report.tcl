# Synthesis under the default register policy: gatesyn tools/register_report.tcl OUT_DIR SDC SEGMENTS THREADS RTL_FILES..

# We run synth.tcl itself with its two keep commands emptied, so this build differs from `make synth` in the
# register policy alone and follows every other change to that script.
proc set_register_policy args {}
proc set_keep_registers args {}

source [file join [file dirname [info script]] synth.tcl]
