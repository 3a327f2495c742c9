# Parasitics of the repaired routes for the hold round, extracted by the open extractor that sign-off uses

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HOLD_SPEF)
