# Picture of the 2.1 change: the region of clusters 044 and 045, with the
# nets that the change made highlighted and the rest of the wiring dimmed
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

foreach net $::env(HIGHLIGHT_NETS) {
  select -type Net -name $net -highlight 0
}
save_image -area $::env(IMAGE_AREA) -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(IMAGE_FILE)
