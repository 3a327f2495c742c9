# Hand-off views of the final layout, one job a session: layout, sdc or model

set job $::env(VIEWS_JOB)
set out $::env(VIEWS_OUT)

# Libraries of one corner
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# Abstract and nominal parasitics
if {$job eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $out/kasungu_ate.lef

  extract_parasitics -ext_model_file $::env(VIEWS_RULES)
  write_spef $out/nominal.spef
  exit
}

# Constraints on extracted wires
# The SPEF is read ahead of the SDC because the port budgets are placed at the mean clock arrival, which the
# SDC measures when it is read.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

if {$job eq "sdc"} {
  write_sdc -digits 4 $out/kasungu_ate.sdc
  exit
}

# Timing model
# The model would otherwise count the source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name kasungu_ate_$::env(VIEWS_CORNER) -cell_name kasungu_ate \
  $out/kasungu_ate_$::env(VIEWS_CORNER).lib
