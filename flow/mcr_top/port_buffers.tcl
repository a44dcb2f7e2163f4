# Repairs may hang a gate straight on an input port beside the port's buffer, to win its delay; sign-off
# wants a buffer between every port and the logic, so such loads move back behind the buffer.
proc keep_ports_buffered {} {
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set buffers {}
    set others {}
    set clock 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
      if {[$master isBlock]} continue
      if {[string match BUF* [$master getName]]} {
        lappend buffers $iterm
      } else {
        lappend others $iterm
      }
    }
    # a port that meets only its pin register has no buffer, and needs none
    if {$clock || [llength $others] == 0 || [llength $buffers] == 0} continue
    set buffered [[[lindex $buffers 0] getInst] findITerm Y]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect [$buffered getNet]
      incr moved
    }
  }
  puts "port buffers: $moved loads moved behind their port's buffer"
}
keep_ports_buffered
