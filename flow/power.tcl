# Power grid

source flow/setup.tcl
load_stage 1_floorplan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid up to the M9 supply pins
# The upper mesh is dense because each SRAM draws several milliwatts through its own pin rails:
# at a 43.2 um M9 pitch the drop at the east output buffer reached 9.3%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 8.0

# Space the upper cuts apart, as the deck wants
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap each macro's M4 rails on M5, inside the rows' halo so that the rails beside it keep their vias
# The straps are 0.216 um wide because each register file draws about 8 mW through them at the workload.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "Grid: built and checked"

save_stage 2_power
