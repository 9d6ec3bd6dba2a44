# Bad level file: it sets again a name that flow/levels.tcl sets, which
# would override the shared value unseen.
settings {cts grt repair} {
  set hold_margin 20
}
