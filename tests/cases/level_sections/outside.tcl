# Bad level file: a setting outside any section would count for no stage.
set place_density 0.62
settings {place} {
  set scan_band 2.7
}
