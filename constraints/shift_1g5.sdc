# fomalhaut_icp_1g5, scan shift mode: the 1.41 GHz part's shift constraints, with the reset and crossing
# bounds of one functional core period at the grade's 666 ps
set core_period 666
source [file join [file dirname [info script]] shift.sdc]
