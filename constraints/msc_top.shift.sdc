set sdc_mode shift
source [file join [file dirname [info script]] msc_top.sdc]
