# Every register becomes a scan flop of the same drive and Vt. SE goes to scan_en; SI reads the
# flop's own QN until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set out [dict get $nets QN]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $block ${name}_scan_loop]
    [$scan_inst findITerm QN] connect $out
  }
  [$scan_inst findITerm SI] connect $out
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "scan swap: [llength $left] registers are not scan flops, such as [lindex $left 0]"
}
puts "scan swap: $swapped registers are scan flops"
