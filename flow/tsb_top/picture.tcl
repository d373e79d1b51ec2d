# Picture of a final layout (either level): macros, cells and signal wiring, without the grid and fill
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef $::env(TSB_MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(TSB_DEF)
save_image -width [expr {[info exists ::env(TSB_PICTURE_WIDTH)] ? $::env(TSB_PICTURE_WIDTH) : 1600}] \
    -display_option {Layers/TopMetal2 false} -display_option {Layers/TopMetal1 false} -display_option {Layers/Metal1 false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Instances/Physical/Fill\ cell false} \
    $::env(TSB_PICTURE)
