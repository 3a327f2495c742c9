# Sign-off constraints for shift mode
set sdc_mode shift
source [file join [file dirname [info script]] kasungu_ate.sdc]
