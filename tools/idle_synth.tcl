# Synthesis of a top level whose units are ports, for the idle check's comparison register by register:
# gatesyn tools/idle_synth.tcl NETLIST THREADS RTL_FILE LIBERTY..
lassign $argv netlist threads rtl_file
set libraries [lrange $argv 3 end]

set_thread_count $threads

# Cells first, since the first file sets the units
foreach library $libraries {
    read_liberty $library
}
set_dont_use -quiet {sg13g2_IOPad*}

# Registers pair by name and stored value across the two netlists
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top kasungu_ate $rtl_file
synthesize
write_netlist $netlist
