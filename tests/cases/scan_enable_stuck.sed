# the scan enable of the first scan flop is tied low, so that flop captures
# its functional input while the chain shifts; the chain still traces whole
/\.SE(/ {
  N
  /\.SI(/ {
    x
    /stuck/ {
      x
      b
    }
    s/.*/stuck/
    x
    s/\.SE([^)]*)/.SE(1'b0)/
  }
}
