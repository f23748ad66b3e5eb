source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_cells {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(DLM_PICTURE_DEF)

# macros, pins and the density of the placed cells, without the grid
save_image -resolution $::env(DLM_PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} $::env(DLM_PICTURE)
