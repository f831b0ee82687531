# Sikasso-PUA top, functional mode

set sdc_mode func
source [file join [file dirname [info script]] pua_top.sdc]
