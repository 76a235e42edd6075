# Platform tracks, with M6 moved onto the offset of M4
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# A slice flipped in y (MX, R180) has both its M4 and its M6 pins on the
# top's tracks only if the two layers' offsets agree to 8 nm. The platform's
# 16 nm on M6 against 12 nm on M4 leaves no legal position, so M6 takes 12 nm
# at both levels.
set block [ord::get_db_block]
set m6 [[$block getTech] findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064
