# the first scan input of the netlist is tied low, which cuts its chain
/\.SI(/ {
  x
  /cut/ {
    x
    b
  }
  s/.*/cut/
  x
  s/\.SI([^)]*)/.SI(1'b0)/
}
