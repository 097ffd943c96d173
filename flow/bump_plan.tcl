# Hub bump plan over the block, from the south-west die corner (um)
# Each rail's bumps stand on a square grid, and the VSS grid is moved by the
# stagger in both directions.
set bump_pitch 50.0
set bump_stagger 25.0
set bump_first 25.0
set bump_pad 16.0
