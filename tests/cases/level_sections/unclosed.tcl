# Bad level file: the last section is never closed.
settings {place} {
  set place_density 0.62
