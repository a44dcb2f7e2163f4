# every cell of one stage database, with its place in the clock network
set database $::env(REPORT_DB)
if {![file exists $database]} {
  error "clock report: missing stage database $database"
}

# slow corner views, for the cells' functions only
set kit $::env(REPORT_KIT)
foreach vt $::env(REPORT_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set libraries [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]]
    if {[llength $libraries] == 0} {
      error "clock report: no $group $vt library at SS under $kit"
    }
    read_liberty [lindex $libraries 0]
  }
}
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]

set kinds {}
proc kind {master} {
  global kinds
  set name [$master getName]
  if {[dict exists $kinds $name]} {
    return [dict get $kinds $name]
  }
  set kind none
  if {[$master isBlock]} {
    set kind block
  } else {
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells] > 0} {
      set cell [lindex $cells 0]
      if {[get_property $cell is_clock_gate]} {
        set kind gate
      } elseif {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      } elseif {[get_property $cell is_sequential] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
        set kind register
      } else {
        set kind logic
      }
    }
  }
  dict set kinds $name $kind
  return $kind
}

# clock network, traced from the clock ports through buffers, inverters,
# clock gates and any other logic, up to the registers, macros and blocks
set roles {}
set pending {}
foreach port $::env(REPORT_CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock report: no net on clock port $port in $database"
  }
  lappend pending [$bterm getNet]
}
set visited {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set kind [kind [$inst getMaster]]
    if {$kind ni {buffer inverter gate logic}} continue
    dict set roles [$inst getName] $kind
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# one line a cell, sorted by name
set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set role -
  if {[dict exists $roles $name]} {
    set role [dict get $roles $name]
  }
  lappend lines [list cell $name [[$inst getMaster] getName] $role]
}
set out [open $::env(REPORT_OUT).partial w]
puts $out [list stage $database]
foreach line [lsort -index 1 $lines] {
  puts $out $line
}
puts $out [list end [llength $lines]]
close $out
file rename -force $::env(REPORT_OUT).partial $::env(REPORT_OUT)
puts "clock report: [llength $lines] cells, [dict size $roles] in the clock network of $database"
