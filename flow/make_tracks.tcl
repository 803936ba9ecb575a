# Tracks at the technology LEF's pitches, counted from the die origin. The platform's own
# script swaps the Metal4 and Metal5 pitches.
set tech [ord::get_db_tech]
set x_pitch [[$tech findLayer Metal2] getPitch]
set y_pitch [[$tech findLayer Metal1] getPitch]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $name \
    -x_offset 0 -x_pitch [ord::dbu_to_microns $x_pitch] \
    -y_offset 0 -y_pitch [ord::dbu_to_microns $y_pitch]
}

set top [$tech findLayer TopMetal1]
set top_pitch [ord::dbu_to_microns [$top getPitch]]
set top_offset [ord::dbu_to_microns [$top getOffset]]
make_tracks TopMetal1 -x_offset $top_offset -x_pitch $top_pitch -y_offset $top_offset -y_pitch $top_pitch
