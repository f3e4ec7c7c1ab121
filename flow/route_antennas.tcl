# hold buffers went in after the design repair, so the long nets that they drive are repaired again
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt

# diodes with 30% margin on the ratio, so that detours in detailed routing stay under the limit
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
