# Repair of the nets of case-analysis ports after placement's own repair,
# sourced at the end of the resize step (POST_RESIZE_TCL, given by tools.mk)
# at both levels.
#
# The functional SDC holds scan_mode at 0, and laypnr's repair_design leaves
# the nets of such ports with all their loads unless -case_ports is given.
# scan_mode drives the test enable of every clock gate, and sign-off checks
# those pins' slew in both modes: the partition's P12 had 34 of them over the
# 320 ps limit (up to 356 ps), and the top's R26 its two divider gates.
repair_design -case_ports
