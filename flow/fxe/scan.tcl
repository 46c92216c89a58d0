source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/lanes.tcl

load_stage 2_power
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN REGISTERS
# The kit's scan flops are SDFH cells, which the tools do not insert on this
# kit, so every plain flop is replaced by its scan twin here. The chains are
# stitched after the first global placement.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}
set replaced {}
foreach inst [$block getInsts] {
  if {![regexp $plain_flop_pattern [[$inst getMaster] getName] -> drive family]} {
    continue
  }
  set master [$db findMaster [format $scan_flop_format $drive $family]]
  if {$master eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  dict incr replaced [$master getName]
}
connect_supplies

# CHECK
foreach inst [$block getInsts] {
  if {[regexp $plain_flop_pattern [[$inst getMaster] getName]]} {
    error "plain flop [$inst getName] is left"
  }
}
dict for {master count} $replaced {
  puts "scan: $count registers now $master"
}

save_stage 3_scan
