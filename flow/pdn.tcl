source flow/setup.tcl
read_db build/csd/3_floorplan.odb

# SUPPLY NETS
# The SRAM's array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRIDS
# The supply pins run on Metal4 along the macro's height. Metal5 straps cross them where the
# macro is upright, and the TopMetal1 straps cross them where it is turned.
define_pdn_grid -name sram_upright -macro -cells $sram_names -orient {R0 MX MY R180} -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -pitch 25.2 -offset 6.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_turned -macro -cells $sram_names -orient {R90 R270 MXR90 MYR90} -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db build/csd/4_pdn.odb
