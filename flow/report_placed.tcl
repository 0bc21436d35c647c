# usage: REPORT_ODB=placed.odb REPORT_LIBS="views" REPORT_RC=setRC.tcl REPORT_SDC=flow/constraints/func.sdc
#        openroad -exit -no_init flow/report_placed.tcl
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement

# setup at the slow corner, clocks still ideal
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
