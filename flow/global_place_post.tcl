# AFTER GLOBAL PLACEMENT
# The neighbor store's partial blockage served global placement only.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Clock gates are cloned first, so that the chains can follow the clones'
# groups.
source [file join [file dirname [info script]] gate_clones.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
