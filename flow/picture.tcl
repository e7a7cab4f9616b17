foreach lef $::env(QAI_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(QAI_PICTURE_DEF)

# Cells under about a pixel are not drawn, so the image is taken at 0.2 um a pixel and
# given a palette afterwards to keep the file small.
set options {{Nets/Power false} {Nets/Ground false}}
save_image -resolution 0.2 {*}[concat {*}[lmap option $options { list -display_option $option }]] \
  $::env(QAI_PICTURE)
