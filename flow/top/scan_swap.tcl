# Scan flops in place of the top's plain flops
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The clamp cells and nets are dont_touch, which forbids new connections. They are released
# for the swap and kept again by name afterwards.
set kept_insts [lmap inst [$block getInsts] {if {[$inst isDoNotTouch]} {$inst getName} else continue}]
set kept_nets [lmap net [$block getNets] {if {[$net isDoNotTouch]} {$net getName} else continue}]
foreach name $kept_insts {
  [$block findInst $name] setDoNotTouch 0
}
foreach name $kept_nets {
  [$block findNet $name] setDoNotTouch 0
}

# Each DFFHQN becomes the SDFH of the same size and threshold under the same name, so that
# registers still pair by name with the RTL. Until the chains are stitched after global
# placement, SI takes the flop's own output so that no input floats.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RLS]+)$} [[$inst getMaster] getName] -> size vt]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap.tcl: no SDFHx${size}_ASAP7_75t_$vt"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  if {[dict get $nets QN] eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_qn"]
    [$scan findITerm QN] connect $output
    dict set nets QN $output
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}

foreach name $kept_insts {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $kept_nets {
  [$block findNet $name] setDoNotTouch 1
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$plain} {
  error "scan_swap.tcl: $plain flops have no scan twin"
}
puts "scan_swap.tcl: $swapped flops swapped for scan flops"
