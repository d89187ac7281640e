set sdc_mode mbist
source [file join [file dirname [info script]] kolyma_dba.sdc]
