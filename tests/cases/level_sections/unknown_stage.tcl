# Bad level file: a section names a stage that does not exist.
settings {placement} {
  set place_density 0.62
}
