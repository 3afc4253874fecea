# SLVT share after the repairs at global route
source [file join [file dirname [info script]] slvt_recover.tcl]
pwg_recover_slvt 34.5 30
