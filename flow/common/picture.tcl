foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
file mkdir [file dirname $::env(PICTURE)]

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
