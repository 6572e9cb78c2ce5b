source flow/common.tcl

read_views
read_db $build/floorplan.odb

# CORE GRID
# The met5 straps are the block's supply pins. The SoC's met5 straps continue
# into them at both ends.
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width [dict get $strap_met4 width] \
    -pitch [dict get $strap_met4 pitch] -offset [dict get $strap_met4 offset]
add_pdn_stripe -grid core -layer met5 -width [dict get $strap_met5 width] \
    -pitch [dict get $strap_met5 pitch] -offset [dict get $strap_met5 offset] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM RINGS
# The met5 straps cross each SRAM and drop onto the met4 sides of its ring
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
connect_supplies

# CHECKS
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -error_file $reports/pdn.$net.rpt
}

write_db $build/pdn.odb
