foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Display settings and the picture need the layout viewer, which runs here without a window.
gui::show "source [file join [file dirname [info script]] $::env(LAYOUT_VIEW)]" false
