# fomalhaut_icp_1g5, functional mode: the 1.41 GHz part's constraints with the core clock at 666 ps
# (1.5015 GHz). Every budget, bound and exception of that file holds unchanged; the crossing bounds of one
# core period follow the clock.
set core_period 666
source [file join [file dirname [info script]] func.sdc]
