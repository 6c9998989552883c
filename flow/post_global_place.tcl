# LANE MERGE REGION

# The partial blockage over the lane merge steers global placement only. The detailed placer would take it for
# a hard blockage and push every cell out of it.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# SCAN CHAINS AND SPARES

# Both need the cells at their global placement, and the detailed placer then legalizes what they add.
source [file join [file dirname [info script]] scan_stitch.tcl]
# The speed grade spreads its spares over the core in clusters (SPARE_CLUSTERS: columns and rows).
if {[info exists ::env(SPARE_CLUSTERS)]} {
    source [file join [file dirname [info script]] spare_clusters.tcl]
} else {
    source [file join [file dirname [info script]] spares.tcl]
}
