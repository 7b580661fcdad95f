read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# BANK ON ITS SIDE
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    break
  }
}

# HEADER PIN ON THE NORTH EDGE
set die [$block getDieArea]
set pin [lindex [[$block findBTerm {hdr_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 100000 [expr {[$die yMax] - 240}] 100024 [$die yMax]

write_db $::env(OUTPUT_DB)
