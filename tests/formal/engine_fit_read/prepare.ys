# Original and mutant engine with lane 1's read path, matched by name
read_slang --top engine_bench --top engine_bench_mutant clock_gate_cell.sv clock_gate.sv fit_divider.sv fit_multiplier.sv fit_accumulator.sv fit_engine.sv fit_engine_mutant.sv bank_mux.sv bench.sv
proc
setattr -mod -unset top
flatten
async2sync
opt_clean

# The extra reads and the read data they leave behind may differ, so these stay
# separate in the two copies. Anything that takes that data in is still compared.
equiv_make -blacklist unmatched.txt engine_bench engine_bench_mutant equiv
hierarchy -top equiv

# Signals whose next value is equal whenever all matched signals are equal
equiv_simple -seq 2
equiv_status

# The rest only holds in reachable states, so it goes to a miter over the merged design
equiv_remove
equiv_miter -assert miter
hierarchy -top miter
equiv_remove -gold
delete -port miter/o:*

# The solve and the fold counts reach the compared registers the same way in
# both copies, so they are cut free to drop the datapath from the cone.
cutpoint miter/w:u_engine.u_accumulator.*_gold miter/w:u_engine.u_multiplier.*_gold
cutpoint miter/w:u_engine.slope_*_gold miter/w:u_engine.intercept_*_gold
cutpoint miter/w:u_engine.shift_gold miter/w:u_engine.passes_work_gold
opt_clean

# Register pairs start equal
expose -dff miter/w:*_gate miter/w:*_gold
stat
write_rtlil miter.il
