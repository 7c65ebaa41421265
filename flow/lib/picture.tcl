source flow/lib/asap7.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# the supply mesh would cover the placement
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.05}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
