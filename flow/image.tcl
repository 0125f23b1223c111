# placement picture; display controls need the GUI, so the batch picture
# shows every layer
read_db $::env(PLACED_ODB)
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 1600.0}] $::env(IMAGE)
