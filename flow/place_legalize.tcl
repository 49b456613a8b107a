# The detailed placer takes a density limit for a full blockage and would empty
# the channels, so the channel limits, which have served global placement, are
# removed before legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
