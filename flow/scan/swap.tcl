set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if { $scan_master eq "NULL" } {
      utl::error FLW 720 "no scan flop for $master_name"
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    dict for {pin net} $nets {
      if { $net ne "NULL" } {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $master_name] } {
    # Other flops (DFFHQx4 with Q, the set/reset flops) and latches have no scan twin.
    utl::error FLW 721 "[$inst getName] is a $master_name, which has no scan twin"
  }
}
utl::info FLW 722 "$swapped flops swapped for scan flops"
