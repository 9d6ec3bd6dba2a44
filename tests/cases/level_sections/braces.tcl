# Bad level file: a brace inside the section is left open, so the section's
# closing line does not end its text.
settings {pins} {
  set pin_edges {
    left {soft_*}
}
