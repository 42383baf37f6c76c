read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_db $::env(OUT)/$::env(IMAGE_DB)

# about 1,200 pixels along the longer side, and at most 0.25 um a pixel, because the viewer
# leaves out cells under about a pixel
set die [[ord::get_db_block] getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDefUnits])}]

# the supply straps would hide the cells
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -resolution [expr {min($longer / 1200.0, 0.25)}] $::env(PICTURE)
