set sdc_views 1
source [file join [file dirname [info script]] rbu_part.sdc]
unset sdc_views
