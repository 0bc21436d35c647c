# Every flop becomes its scan twin with the same name and connections. The scan data and enable
# pins stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set untestable {sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_sdfbbp_1 sg13g2_lgcp_1}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twins $name]} {
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set instance_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $name]] $instance_name]
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    incr swapped
  } elseif {$name in $untestable} {
    utl::error FLW 910 "[$inst getName] is a $name, which has no scan twin"
  }
}
utl::info FLW 911 "$swapped flops replaced by scan flops"
