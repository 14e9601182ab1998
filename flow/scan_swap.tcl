set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm $::env(ICE_SCAN_ENABLE)] getNet]

# the masters differ in their pins, so each flop is made anew under its own name, with its
# connections and region
set swapped 0
set others [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twins $name]} {
    set inst_name [$inst getName]
    set region [$inst getRegion]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $name]] $inst_name]
    foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_enable
    if {$region ne "NULL"} { $region addInst $scan }
    incr swapped
  } elseif {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} {
    dict incr others $name
  }
}
utl::info FLW 920 "scan: $swapped flops swapped to scan flops"
if {[dict size $others]} {
  utl::error FLW 921 "scan: sequential cells without a scan twin: $others"
}
