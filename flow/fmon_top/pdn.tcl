source [file dirname [info script]]/setup.tcl
load_stage $flow_out/2_1_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid: M1 and M2 rails in the strips, channels and north region, M7 straps over the whole die,
# which are the top's supply pins
# pdngen's default V6 arrays break the via spacing rule, so every connection up to M7 gets a cut pitch.
# The stacks are two cuts wide. Full-width ones (seven cuts, 0.5 um pads on M3 to M5) left the router
# with shorts and spacing markers beside them in the north region and at the east edge's port pins.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2

# slices: their M6 straps join the M7 straps that cross them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells fmon_slice -halo {1.0 1.08 1.0 1.08}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $flow_out/2_2_pdn.odb
