# Scan shift mode constraints

set llc_mode scan_shift
source flow/sdc/llc_bank.tcl
