# ROUTING TRACKS
# The kit's grids, with M6 moved onto the phase of M4 (12 nm from the origin,
# not 16). The top places the partition mirrored in two slices, and flipping
# keeps a pin on track only where the two grids share a phase: with the kit's
# M6 the mirrored partitions' 1,840 M6 pins each missed the top's M6 tracks by
# 8 nm and global routing found no access to them (run R18). Both levels use
# this script, so their grids agree.
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064
