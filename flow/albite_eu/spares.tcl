# Every island holds the same set, listed as kind, cell and count. A kind is
# the name that a metal-only fix asks for.
set spare_set {
  inv    INVx2_ASAP7_75t_L    2
  buf    BUFx2_ASAP7_75t_L    1
  nand2  NAND2x1_ASAP7_75t_L  2
  nor2   NOR2x1_ASAP7_75t_L   2
  aoi22  AOI22x1_ASAP7_75t_L  1
  oai22  OAI22x1_ASAP7_75t_L  1
  xor2   XOR2x1_ASAP7_75t_L   1
  xnor2  XNOR2x1_ASAP7_75t_L  1
  flop   SDFHx1_ASAP7_75t_L   1
}
set spare_tie_cell TIELOx1_ASAP7_75t_L

# Islands stand on a grid of about 20 um over the core. A tile whose centre
# lies on an SRAM or its halo gets none, since its free part is a channel
# that a neighbouring tile already serves.
set spare_pitch 20.0

# an island is packed into this many rows
set spare_island_rows 2
