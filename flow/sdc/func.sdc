# Functional mode constraints

set llc_mode func
source flow/sdc/llc_bank.tcl
