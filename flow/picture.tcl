foreach lef $::env(QAI_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(QAI_PICTURE_DEF)

# Cells under about a pixel are not drawn, so the image is taken at 0.2 um a pixel and
# given a palette afterwards to keep the file small.
set options {{Nets/Power false} {Nets/Ground false}}
set resolution [expr { [info exists ::env(QAI_PICTURE_RESOLUTION)] ? $::env(QAI_PICTURE_RESOLUTION) : 0.2 }]
save_image -resolution $resolution {*}[concat {*}[lmap option $options { list -display_option $option }]] \
  $::env(QAI_PICTURE)
