# SCAN FLOPS
# Every flip-flop becomes the scan flip-flop of the same drive, with its scan
# enable on scan_en. The database swaps masters only between cells with the same
# pins, so each twin is created beside the flop, wired, and given its name.
# The scan inputs stay open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "scan_swap: the design has no scan_en net"
}

set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Za-z0-9]+)_ASAP7_75t_(.+)$} $master_name -> plain flavour]} continue
  if {![dict exists $twins $plain]} {
    utl::error FLW 912 "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
  }
  set twin [$db findMaster [dict get $twins $plain]_ASAP7_75t_$flavour]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin $name.scan_twin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    [$scan findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  if {$group ne "NULL"} { $group addInst $scan }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
utl::info FLW 913 "scan_swap: $swapped flip-flops now scan flip-flops"

# The new flops lose the exceptions that named the old ones, so the
# constraints are read again.
set ::flow_scan_free 1
source $::env(FLOW_SDC)
