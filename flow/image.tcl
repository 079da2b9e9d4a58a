# Picture of a placed DEF

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PNR_IMAGE_DEF)

# cells, macros and pins without the supply grid
set resolution [expr {[info exists ::env(PNR_IMAGE_RESOLUTION)] ? $::env(PNR_IMAGE_RESOLUTION) : 0.15}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PNR_IMAGE)
