# Antenna repair after global routing

# Repair with a margin, since the SRAM inputs carry only the gate area that their LEF copies add
# The router's own rounds leave the pin row above the south SRAMs with no spare track. In the first run of 55fef14 the
# incremental route after the diodes stopped on one gcell edge there one track over (GRT-0232), so it may end congested,
# and detailed routing, which counts tracks exactly, takes that edge; the route stage's DRC count judges the result.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
