# Sign-off constraints for func mode
set sdc_mode func
source [file join [file dirname [info script]] kasungu_ate.sdc]
