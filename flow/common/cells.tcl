# CELL CHOICE
# Flops without a scan twin are barred so that every register can become an SDFH or SDFL flop.
# The scan flops themselves come in only by the swap after the floorplan.
set barred_cells {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  SDFH*_ASAP7_75t_* SDFL*_ASAP7_75t_*
  ICGx2_ASAP7_75t_* ICGx3_ASAP7_75t_* ICGx4_ASAP7_75t_* ICGx5_ASAP7_75t_* ICGx*DC_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# SCAN TWINS
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# PHYSICAL CELLS
set tap_cell TAPCELL_ASAP7_75t_R

# SPARE CELLS
# One group: the design's scan flop, the common small gates, two buffer strengths and both tie cells.
set spare_group {SDFHx1 NAND2x1 NOR2x1 INVx1 INVx1 BUFx2 BUFx4 AO22x1 XOR2x1 AOI21x1 OAI21x1 TIEHIx1 TIELOx1}
set spare_vt R
set spare_tie_high {AO22x1 XOR2x1 AOI21x1 OAI21x1}
