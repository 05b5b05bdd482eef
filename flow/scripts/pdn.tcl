# Power grid of tse

# Supply nets
# The SRAMs take VDD on both their periphery and array pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Budget: about 32k cells, the clock tree and the SRAMs at 115.2 MHz draw
# roughly 100 mW (a 512x32 read takes 36 pJ, and the four history macros and
# the replica read almost every cycle), about 85 mA at 1.2 V. A drop of 3%
# leaves 36 mV on each rail.
# With the kit's sheet resistance, a Metal1 rail (0.44 um) fed from both ends
# drops i P^2 / 8, under 1 mV at P = 75.6 um even at five times the mean
# current of the rows. Rails that end at a macro keep-out are fed from one
# side only, and they set the pitch: with the flow's wire resistances, about
# ten times the kit's on Metal1, such a rail beside a pin gap dropped 4.5% at
# a 151.2 um pitch and under 2% at 75.6 um. Each SRAM is then crossed by five
# or more straps of each net. The 2.2 um width takes a TopVia2 array from the
# level above. The straps are the block's supply pins, and TopMetal2 stays
# free for that level.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 18.9 -spacing 35.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 straps across their
# whole width, VDD! over the lower 38.8 um and VDDARRAY! over the rest. The
# Metal5 straps run at a 12 um pitch, so that each net lands in every one
# of these stretches, even the 18.9 um of VDDARRAY! on the 64-word macros,
# and the TopMetal1 straps above pick them up where they cross.
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_cells [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_cells] -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 12.0 -offset 3.0 -spacing 4.4
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
