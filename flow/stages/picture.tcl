source $::env(BLOCK_DIR)/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the supply nets and Metal1 rails would hide the cells
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/Metal1 false} $::env(PICTURE)
