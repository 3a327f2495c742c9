# Original and mutant fit_engine, matched by name
read_slang --top fit_engine --top fit_engine_mutant clock_gate_cell.sv clock_gate.sv fit_divider.sv fit_multiplier.sv fit_accumulator.sv fit_engine.sv fit_engine_mutant.sv
proc
setattr -mod -unset top
flatten
async2sync
opt_clean
equiv_make fit_engine fit_engine_mutant equiv
hierarchy -top equiv

# Signals whose next value is equal whenever all matched signals are equal
equiv_simple -seq 2
equiv_status

# The rest (pass) only holds in reachable states, so it goes to a miter over the merged design
equiv_remove
equiv_miter -assert miter
hierarchy -top miter
equiv_remove -gold
delete -port miter/o:*

# The state sequence keeps pass at 1 outside the fit for any kept and dropped
# counts, divider timing or pass counts, so these are cut free to drop the
# datapath from the cone.
cutpoint miter/w:u_accumulator.kept_gold miter/w:u_accumulator.dropped_gold
cutpoint miter/w:divider_done_gold miter/w:passes_work_gold
opt_clean

# Register pairs start equal
expose -dff miter/w:*_gate miter/w:*_gold
stat
write_rtlil miter.il
