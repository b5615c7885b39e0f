# Every signal pin on the south edge, which faces the spine at the top
set pins {}
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    lappend pins [$port getName]
}
set_io_pin_constraint -region bottom:* -pin_names $pins
