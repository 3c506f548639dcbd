# Picture of a placed or routed level. Environment: LEFS (technology LEF first), DEF, IMAGE, WIDTH.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells and macros, without the supply grid
save_image -width $::env(WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
