# SCAN FLOP SWAP
# scan_replace crashes on asap7, and DFFHQN cannot take SDFH by swapMaster because the pin
# lists differ, so each flop is rebuilt under its own name with its nets moved over.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF} $master_name] && ![regexp {^DFFHQNx[123]_ASAP7_75t_[LRS]+$} $master_name]} {
    lappend left "[$inst getName] ($master_name)"
    continue
  }
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_[LRS]+)$} $master_name -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

if {[llength $left]} {
  utl::error FLW 901 "Flops without a scan twin: [join $left {, }]"
}
utl::info FLW 902 "Scan swap: $swapped flops now SDFH"
