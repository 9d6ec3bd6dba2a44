# Bad level file: no section at all.
