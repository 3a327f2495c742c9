# ECO 2 step 3: the spliced layout as the database that the flow's final steps take

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_ODB)
