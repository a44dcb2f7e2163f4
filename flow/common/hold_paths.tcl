# the worst hold endpoints of a routed level at one corner, one corner a session
set kit $::env(PLATFORM_DIR)
set tag $::env(STAGE_CORNER)
foreach vt $::env(STAGE_VT) {
  foreach library [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${tag}_nldm_*] {
    read_liberty $library
  }
}
foreach library $::env(STAGE_MACRO_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# what a path touches: a port, a macro or partition pin, a scan input
proc path_kind {start end} {
  set kinds {}
  foreach pin [list $start $end] {
    set name [get_full_name $pin]
    if {[get_cells -quiet -of_objects $pin] eq ""} {
      lappend kinds port
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master] || $master eq "mcr_part"} {
      lappend kinds "$master pin"
    } elseif {[regexp {/(SI|SE)$} $name]} {
      lappend kinds scan
    }
  }
  if {$kinds eq ""} {
    return register
  }
  return [join [lsort -unique $kinds] ", "]
}

set count $::env(STAGE_PATHS)
puts "mode $::env(SIGNOFF_MODE), corner $tag, $count worst hold endpoints"
foreach path [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts [format "%7.1f ps  %-28s %s -> %s" [get_property $path slack] [path_kind $start $end] \
    [get_full_name $start] [get_full_name $end]]
}
