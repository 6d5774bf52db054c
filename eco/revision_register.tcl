# REVISION (0x04) reads 0x0000_0102. Bits 8 and 1 of the read-data register
# take a 1 when a plain access starts at 0x04 out of reset, and every other
# bit already loads 0 there, since the address is unmapped in the base. The
# access is taken from the next state of ack_pending while no counter read
# completes, which holds the reset, so that the reset net keeps its wires.
# The nets below are those of the release 1.1 netlist, which the base check
# holds byte for byte, and each is checked against its driver first.
proc base_net {name driver} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the base"
  }
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $drivers] != 1 || ![string match $driver [[lindex $drivers 0] getName]]} {
    error "net $name is not driven by $driver"
  }
  return $net
}

# address decode and access of the base
set upper_bits [base_net _10507_ _37405_]
set address_3 [base_net net3845 input3845]
set address_2 [base_net net3844 input3844]
set low_bits_zero [base_net _10518_ _37415_]
set acknowledge_next [base_net _34238_ _60373_]
set counter_idle [base_net _10513_ _37410_]

# next-state logic of the two read-data bits
set bit_8 [$block findInst {u_csr.csr_rdata[8]$_SDFFE_PP0P_}]
set bit_1 [$block findInst {u_csr.csr_rdata[1]$_SDFFE_PP0P_}]
set next_8 [[$bit_8 findITerm D] getNet]
set next_1 [[$bit_1 findITerm D] getNet]
if {[$next_8 getName] ne "_10542_" || [$next_1 getName] ne "_10528_"} {
  error "read-data bits 8 and 1 are not loaded as in the base"
}

# one island serves every gate
lassign [pins_centre $next_8] x y

set upper_nor [take_spare nor2 $x $y]
set low_nand [take_spare nand2 $x $y]
set access_nand [take_spare nand2 $x $y]
set hit_nor [take_spare nor2 $x $y]
set bit_8_aoi [take_spare aoi22 $x $y]
set bit_8_inv [take_spare inv $x $y]
set bit_1_oai [take_spare oai22 $x $y]
set bit_1_inv [take_spare inv $x $y]

# upper_zero = address[7:3] == 0
set upper_zero [new_net eco_revision_upper_zero]
connect_pin [$upper_nor findITerm A] $upper_bits
connect_pin [$upper_nor findITerm B] $address_3
connect_pin [$upper_nor findITerm Y] $upper_zero

# low_hit = address[2:0] == 4, when a plain access is acknowledged next
set low_miss [new_net eco_revision_low_miss]
connect_pin [$low_nand findITerm A] $low_bits_zero
connect_pin [$low_nand findITerm B] $address_2
connect_pin [$low_nand findITerm Y] $low_miss

set no_access [new_net eco_revision_no_access]
connect_pin [$access_nand findITerm A] $acknowledge_next
connect_pin [$access_nand findITerm B] $counter_idle
connect_pin [$access_nand findITerm Y] $no_access

set low_hit [new_net eco_revision_low_hit]
connect_pin [$hit_nor findITerm A] $low_miss
connect_pin [$hit_nor findITerm B] $no_access
connect_pin [$hit_nor findITerm Y] $low_hit

# bit 8: next | upper_zero & low_hit, through AOI22 and an inverter
set bit_8_inverted [new_net eco_revision_bit_8_inverted]
connect_pin [$bit_8_aoi findITerm A1] $next_8
connect_pin [$bit_8_aoi findITerm A2] $next_8
connect_pin [$bit_8_aoi findITerm B1] $upper_zero
connect_pin [$bit_8_aoi findITerm B2] $low_hit
connect_pin [$bit_8_aoi findITerm Y] $bit_8_inverted
set bit_8_next [new_net eco_revision_bit_8_next]
connect_pin [$bit_8_inv findITerm A] $bit_8_inverted
connect_pin [$bit_8_inv findITerm Y] $bit_8_next
connect_pin [$bit_8 findITerm D] $bit_8_next

# bit 1: (next | upper_zero) & (next | low_hit), through OAI22 and an inverter
set bit_1_inverted [new_net eco_revision_bit_1_inverted]
connect_pin [$bit_1_oai findITerm A1] $next_1
connect_pin [$bit_1_oai findITerm A2] $upper_zero
connect_pin [$bit_1_oai findITerm B1] $next_1
connect_pin [$bit_1_oai findITerm B2] $low_hit
connect_pin [$bit_1_oai findITerm Y] $bit_1_inverted
set bit_1_next [new_net eco_revision_bit_1_next]
connect_pin [$bit_1_inv findITerm A] $bit_1_inverted
connect_pin [$bit_1_inv findITerm Y] $bit_1_next
connect_pin [$bit_1 findITerm D] $bit_1_next
