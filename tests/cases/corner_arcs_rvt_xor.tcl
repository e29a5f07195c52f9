# Corner-arc check input with one XOR of the barred RVT view: the first
# XOR2x2 of the LVT or SLVT library in the logic takes the RVT master. The
# spare XORs are dont_touch, so they are passed over.
# Run with FTNR_DB set to the database and FTNR_DB_OUT to the copy to write.
read_db $::env(FTNR_DB)
set rvt [[ord::get_db] findMaster XOR2x2_ASAP7_75t_R]
if {$rvt eq "NULL"} {
    error "no XOR2x2_ASAP7_75t_R master in the libraries"
}
set swapped ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} continue
    if {[string match XOR2x2_ASAP7_75t_* [[$inst getMaster] getName]]} {
        $inst swapMaster $rvt
        set swapped [$inst getName]
        break
    }
}
if {$swapped eq ""} {
    error "no XOR2x2 cell in $::env(FTNR_DB)"
}
puts "swapped $swapped to XOR2x2_ASAP7_75t_R"
write_db $::env(FTNR_DB_OUT)
