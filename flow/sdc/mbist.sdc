# Memory BIST mode constraints

set llc_mode mbist
source flow/sdc/llc_bank.tcl
