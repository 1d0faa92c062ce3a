# Scan capture mode constraints

set llc_mode scan_capture
source flow/sdc/llc_bank.tcl
