# Power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with the M9 straps as block supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# Rails and lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper mesh. M8 straps are centred in the gaps between M6 pairs, 1.56 um from each pair.
# At an offset of 2.75 um every other VDD M6 strap came 0.91 um from an M8 strap, under
# the 1.0 um spacing of wide M8, and its via stack to M9 was dropped.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 3.405
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break V6 spacing and the upper cut rules, so space the cuts.
# Across the M6 straps the V6 cuts are 0.288 um wide and need a pitch of 0.34 um,
# and two columns keep the M7 landing at 0.628 um, under the 0.64 um that M7 allows.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Ping-pong macros: M5 straps of their own across the M4 supply pins.
# The core straps' 5.4 um pitch left one strap of each net on these 8.36 um
# wide macros, and the ground pins' drop was the block's worst.
# The straps stop 1 um short of the pin edge, so the router can reach the pins.
define_pdn_grid -name pingpong -voltage_domains CORE -macro -cells {fakeregfile_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid pingpong -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5 \
  -number_of_straps 6
add_pdn_connect -grid pingpong -layers {M4 M5}
add_pdn_connect -grid pingpong -layers {M5 M6}

# Line-store macros: the core's M5 straps cross their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
