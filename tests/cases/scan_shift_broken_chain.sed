/^ *SDF[HL]x/,/\.SE(/ {
  s/\.SE([^)]*)/.SE(1'b0)/
  t rest
}
b
:rest
n
b rest
