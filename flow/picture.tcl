# Picture of a finished level, from its DEF

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# The supply straps and fill would hide the cells and wires at this scale.
set resolution 0.05
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(PICTURE_FILE)
