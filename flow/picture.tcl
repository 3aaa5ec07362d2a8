# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the supply nets, which would cover the cells
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
