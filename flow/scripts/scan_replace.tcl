# Scan flop replacement, run at the end of the floorplan step

# Every DFFHQN becomes the SDFH of the same drive and threshold voltage. SE goes to scan_en and
# SI stays open until the chains are stitched after global placement. OpenDB cannot swap masters
# with different pins, so we build the new instance, move the nets over and take the old name.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  utl::error FLW 901 "scan_replace: no net on port scan_en"
}
set scan_enable_net [$scan_enable getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  if {[regexp {^(ICG|SDFH)} $master_name] || [[$inst getMaster] isBlock]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
      utl::error FLW 902 "scan_replace: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }

  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}.scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

utl::info FLW 903 "scan_replace: $swapped flops swapped for SDFH, $kept clock gates, scan flops and macros left as they are"
if {$swapped == 0} {
  utl::error FLW 904 "scan_replace: no DFFHQN found"
}
