source [file join [file dirname [info script]] timing_summary.tcl]

global_connect
source [file join [file dirname [info script]] unchain.tcl]
trac_count_rebuffer_chains $::env(REBUFFER_CHAIN_LIMIT)
write_timing_summary 5_1_grt
report_checks -path_delay max -scenes slow -group_path_count 3 -format end > $::env(REPORTS_DIR)/5_1_grt_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format end >> $::env(REPORTS_DIR)/5_1_grt_paths.rpt
