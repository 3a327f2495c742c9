# Synthesis with the units kept as modules: gatesyn tools/unit_cells.tcl OUT_DIR SDC SEGMENTS THREADS RTL_FILES..

# Every module stays, with logic still optimised over their borders, so the total comes close to the flat run's
# and each cell is counted in the module that it was grouped into. The flat run's script is used as it is.
set_keep_hierarchy -all -across
source [file join [file dirname [info script]] synth.tcl]

report_cell_usage > $out_dir/cells_by_module.rpt
