# every rising-edge flop becomes its scan twin, with the enable on scan_en
# and the scan input tied to the enable until the chains are stitched
set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFF} $name]} continue
  if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} $name -> size suffix]} {
    lappend refused "[$inst getName] ($name)"
    continue
  }
  set twin [$db findMaster SDFH${size}_$suffix]

  # the twin has only QN, like the flop it replaces, so polarity is kept
  set place [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  [$scan findITerm SI] connect $enable
  $scan setOrient $orient
  $scan setLocation {*}$place
  incr swapped
}

if {[llength $refused]} {
  error "scan swap: no scan twin for [join $refused {, }]"
}
global_connect
puts "scan swap: $swapped flops"
