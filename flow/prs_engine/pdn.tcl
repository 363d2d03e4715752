# prs_engine power grid: M1/M2 rails, M5/M6 straps, block pins on M6
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at the M6 pitch. At half of it (2.7 um), which would bring every rail
# that ends at a macro's halo within 2.7 um of a via stack, the repaired
# placement overflowed global routing near the header pins (GRT-0232, run 6)
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: supply pins on M4, joined to the M5 straps above them
# Its halo, where the core grid gets no vias, stays inside the placement halo:
# with the full 0.54 um, the first row's rail above the header SRAMs touched
# it, had no via for 34 um and dropped 1.97% (run 5)
set pdn_halo_y [expr {$macro_halo_y - 0.09}]
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $macro_halo_x $pdn_halo_y $macro_halo_x $pdn_halo_y]
add_pdn_connect -grid srams -layers {M4 M5}
