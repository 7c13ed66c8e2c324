set top_mode view
source [file join [file dirname [info script]] adt_top.sdc]
