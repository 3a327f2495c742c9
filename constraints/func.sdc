# Sign-off constraints for func mode, 140 MHz grade
set sdc_mode func
set pix_func_period 7.142
source [file join [file dirname [info script]] kasungu_ate.sdc]
