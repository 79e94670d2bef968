# NEIGHBOR STORE DENSITY
# The neighbor store's middle lies under a partial blockage during global
# placement only, so that its cells take at most 85% of the target density
# there. In run P13 its 10 um squares reached 65 to 79% of the row area after
# the tree against 55 to 62% elsewhere, and global routing there ran 30
# extra iterations and detoured single-fanout nets by up to 80 um. The box
# holds the middle 80% of the store's cells as run P13 placed them. The
# detailed placer takes any blockage as a full one, so
# flow/global_place_post.tcl removes it before legalization.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set relief [odb::dbBlockage_create $block \
  [expr {round(72.0 * $unit)}] [expr {round(6.0 * $unit)}] \
  [expr {round(132.0 * $unit)}] [expr {round(70.0 * $unit)}]]
$relief setMaxDensity 85
