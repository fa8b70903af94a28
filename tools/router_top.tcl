# Settings of laypnr for the top, sourced ahead of the floorplan stage
# (PRE_FLOORPLAN_TCL, given by tools.mk) and kept in the database from there on.
#
# laypnr's repairs buffer nets into and over hardened blocks against
# crosstalk, which no limit of the specification asks for. On the clock-tree
# database of run R21, repair_design at global route put 150,510 buffers
# into 122,379 nets (RSZ-9972, 70,140 nets "into or over blocks that need
# sharper edges"), and the incremental route then stopped on congestion
# (GRT-0232). With these cures off, the same database took 1,425 buffers and
# global routing finished with every gcell edge within its free tracks.
set_signoff_parts -noise_cures 0

