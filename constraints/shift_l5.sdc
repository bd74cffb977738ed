# fomalhaut_icp_l5, scan shift mode: the part's shift constraints, with the part's registers under the
# wrapper's instance u_icp
set core_path u_icp.
source [file join [file dirname [info script]] shift.sdc]
