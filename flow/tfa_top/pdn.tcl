# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELLS
# Rails and M5 straps as the kit's stock grid, then M6 to M9 up to the bumps.
# M8 and M9 carry no signals, so their straps are as wide as the kit allows,
# over the bank groups as everywhere else, and M8 covers two thirds of its layer.
# The M6 straps stop at the macros, because M6 is the only layer that crosses
# a macro row and the bank wires of the outer macros need all of it. M9 straps
# stand 20 um apart, VDD and VSS alternating from the core's west edge, so
# that a bump at a 40 um pitch lies over every second strap of its rail.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 0.2

# The cut pitches keep the V6 and V8 arrays at the spacing that the DRC deck
# asks for, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK MACROS
# The macros' supply pins run across them on M4. M5 straps over each macro
# reach them, and three pairs of M6 straps of the macro's own take them to M7,
# so that the rest of M6 over the macro row is left to the bank wires. On
# R26 the worst drop of each macro (up to 31.7 mV, against 3 to 4 mV at the
# cells around it) lay at its centre, where the drop analysis takes the
# macro's current, 1.3 um along the thin M4 pins from the nearest strap. A
# pair of M5 straps and a pair of M6 straps now cross every macro's centre.
# On R34 the macros still read up to 20.2 mV (VDD) and 19.9 mV (VSS) at their
# centres in sign-off, against 16.8 mV for the top, so the macro's M6 pairs
# stand 20 um apart rather than 40: five pairs a macro, 2% of the M6 tracks
# over a macro row.
define_pdn_grid -macro -cells fakeram_256x128 -name sram -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 1.06
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 20.0 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

# PARTITIONS
# Each partition leaves its grid on M6 straps. The partitions draw most of the
# die's current and no top signal runs across one, so M7 over them has straps
# four times as dense as over the cells, dropping onto the partition's M6.
define_pdn_grid -macro -cells tfa_port -name partition -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}
