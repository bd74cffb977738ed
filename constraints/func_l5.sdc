# fomalhaut_icp_l5, functional mode: the part's constraints, with the part's registers under the wrapper's
# instance u_icp. Every clock, budget, bound and exception holds unchanged.
set core_path u_icp.
source [file join [file dirname [info script]] func.sdc]
