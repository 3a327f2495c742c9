# Sign-off constraints for func mode, 175 MHz grade
set sdc_mode func
set pix_func_period 5.714
source [file join [file dirname [info script]] kasungu_ate.sdc]
