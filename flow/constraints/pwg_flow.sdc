# pwg constraints for the flow: functional mode with scan_en switching
set ::pwg_scan_en_free 1
source $::env(PWG_CONSTRAINTS)/pwg_func.sdc
