# Partition power grid

# Connect supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Offset that centres a pattern of strap pairs along the core
# The rails at both core edges then end as close to a strap as those in the
# middle, which keeps the worst drop off the edge rows.
proc centred_offset {length width spacing pitch} {
  set group [expr {2 * $width + $spacing}]
  set count [expr {int(($length - $group) / $pitch) + 1}]
  return [format %.3f [expr {($length - ($count - 1) * $pitch - $group) / 2}]]
}
set core_box [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core_box dx]]
set core_height [ord::dbu_to_microns [$core_box dy]]

# Rails and straps, with the supply pins on M6
# M5 straps stand 2.7 um apart, half the platform's pitch. The rails of a
# row that ends at a macro's keep-out are fed from one side only, and at
# 5.4 um those rows beside the pin sides carried the worst drop.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 \
  -offset [centred_offset $core_width 0.12 0.072 2.7]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [centred_offset $core_height 0.288 0.096 5.4]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the SRAM supply stripes on M4 through M5 straps over each macro
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
