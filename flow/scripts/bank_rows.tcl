# Bottom row
# Its VSS rail lies on the die's bottom edge, where pdngen left it without a
# via to the M5 straps, and the final report found the row's cells off the
# grid (PSM-0069). We take the row out before the taps go in.
set block [ord::get_db_block]
set removed 0
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == [[$block getDieArea] yMin]} {
        odb::dbRow_destroy $row
        incr removed
    }
}
if {!$removed} {
    error "bank_rows: no row on the bottom edge"
}
puts "bank_rows: $removed rows on the bottom edge removed"
