# turn the first macro to the other orientation, so its pins face the core edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set orient [$inst getOrient]
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {$orient eq "MY" ? "R0" : "MY"}]
        $inst setPlacementStatus FIRM
        break
    }
}
