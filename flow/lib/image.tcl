# ==============================================================================
# image.tcl : layout picture of a stage from its DEF
# ==============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

save_image -width 1600 $::env(IMAGE)
