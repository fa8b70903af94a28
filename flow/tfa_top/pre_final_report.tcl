# M8 AND M9 RESISTANCE
# The platform gives the top's strap layers no resistance, which stops the
# final report's drop analysis (PSM-0021), so they take the values of the
# kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CUT RESISTANCE
source [file join [file dirname [file normalize [info script]]] .. cut_resistance.tcl]

# SLVT RECOVERY
source [file join [file dirname [file normalize [info script]]] vt_recovery.tcl]
