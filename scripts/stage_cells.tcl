# Cells of one stage's database, for the cell account: name and master of each, into CELL_LIST
# Run in the layout tool with STAGE_DATABASE and CELL_LIST set.

source flow/config.tcl
foreach lef [kit_lef_files] {
  read_lef $lef
}
read_db $::env(STAGE_DATABASE)

set listing [open $::env(CELL_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $listing "[$inst getName] [[$inst getMaster] getName]"
}
close $listing
