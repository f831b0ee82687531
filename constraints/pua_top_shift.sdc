# Sikasso-PUA top, scan shift mode

set sdc_mode shift
source [file join [file dirname [info script]] pua_top.sdc]
