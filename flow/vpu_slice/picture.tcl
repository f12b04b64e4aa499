# Picture of the slice for the documents (run by openroad, which draws offscreen)
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 2.8 $::env(PICTURE)
