# Top power grid: the slice grid in the spine, M7 straps over the die that
# meet the slices' M6 pins, and M8 and M9 meshes under the bumps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 1.0
# M8 and M9 just under the deck's widest strap (2 um) at its wide-metal
# spacing, a third of each layer for each rail. At 1.6 um every 10 um the top
# dropped 2.3% at full load against its 1.9% share.
# The M8 straps stand clear of both edges: the first starts 2.63 um above
# the south edge and the last ends 2.13 um below the north edge. At offset 0
# the first lay on the south edge, the M7 straps came down to 0.13 um to
# meet it, over the south edge's M7 pins (y 0 to 0.069), and detailed route
# stayed at 47 to 155 violations from pass 9 to pass 33, all at those pins
# (run r23). An offset of 1.5 um moved the same fault to the north edge.
add_pdn_stripe -grid top -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 2.5
add_pdn_stripe -grid top -layer M9 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# pdngen's default cut arrays break the deck's via spacing on V6 and V8.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 straps are their supply pins. The drop analysis feeds a
# slice's current into each of its M6 pins at the pin's middle, which is the
# slice's centre line. With the die's 10.8 um M7 pitch that line fell 5 um
# from the nearest strap of either rail on the east slices, and the M6 run to
# it gave most of the top's drop (2.37% on VSS in r24, 0.88% with M6 made
# ideal). M7 straps every 5.4 um over the slices, whose pair sits on the
# centre line, took the same database to 1.25% on VSS and 1.50% on VDD.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells nce_slice
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 -offset 3.25
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# Input-buffer register files
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells fakeregfile_128x64 -halo {2 2 2 2}
add_pdn_connect -grid register_files -layers {M4 M5}
