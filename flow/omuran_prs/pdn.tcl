# omuran_prs power grid: M1/M2 rails, M5/M6 straps in the top's regions, M7
# straps over everything landing on the partitions' M6 straps, M8 and M9 over
# the whole die (supply enters on M9)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
# M8 and M9 pairs every 7 um, so that each 16 um bump pad covers three straps
# of its net. At a 20 um pitch (run 7) each pad fed one strap and the head read
# 10.2 mV on VDD (1.45%). The deck allows at most 2 um of width, so the pitch
# is what can change.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 7.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 7.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 straps (block pins) joined to the M7 straps above.
# The grid's halo, where the core grid gets no vias, stays inside the
# placement halo: with the full 0.54 um, the spine's first VSS rails above the
# south row and below the north row touched it and had no via along the whole
# spine (33% VSS drop in run 5's sign-off). At 0.45 um the M5 enclosure of
# their M2 to M5 stacks still reached it, and 93 stacks a rail went (PDN-0195,
# run 6); 0.36 um keeps all 125.
set pdn_halo_y [expr {$macro_halo_y - 0.18}]
define_pdn_grid -name parts -voltage_domains CORE -macro -cells prs_engine \
  -halo [list $macro_halo_x $pdn_halo_y $macro_halo_x $pdn_halo_y]
add_pdn_connect -grid parts -layers {M6 M7} -cut_pitch {0.34 0.08}
