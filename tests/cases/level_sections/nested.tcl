# Bad level file: a section inside another.
settings {cts} {
settings {repair} {
  set hold_margin 10
}
}
