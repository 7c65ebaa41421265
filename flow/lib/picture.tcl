source flow/lib/asap7.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -resolution 0.05 $::env(IMAGE_FILE)
