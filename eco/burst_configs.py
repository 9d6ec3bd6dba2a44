#!/usr/bin/env python3
# ==========================================================================
# burst_configs.py : sign-off files for the credit burst on both releases
# ==========================================================================
# Usage: burst_configs.py OUT_DIR RELEASE_CASES
#
# Writes OUT_DIR/release_burst.toml and OUT_DIR/eco_burst.toml with their
# design files. Each runs the top's bench on one RTL (release 1.0 or the
# ECO's) with two runs of credit_burst: the case as the model writes it at
# four credits (RELEASE_CASES) and at eight (eco/cases).

import json
import os
import re
import sys

LEVELS = (("release", "designs/ebro_fec.json", "signoff/ebro_fec.toml"),
          ("eco", "designs/ebro_fec_eco.json", "signoff/ebro_fec_eco.toml"))


def main(out_dir, release_cases):
    os.makedirs(out_dir, exist_ok=True)
    for name, design, config in LEVELS:
        with open(design) as handle:
            description = json.load(handle)
        description["bench"]["plusargs"] = [
            f"+test=credit_burst +case_dir={release_cases}",
            "+test=credit_burst +case_dir=eco/cases",
        ]
        description["bench"]["data"] = [release_cases, "eco/cases"]
        design_out = os.path.join(out_dir, f"{name}_burst.json")
        with open(design_out, "w") as handle:
            json.dump(description, handle, indent=2)

        with open(config) as handle:
            text = handle.read()
        text, count = re.subn(r"^design\s*=.*$", f'design  = "{design_out}"', text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"burst_configs: {config} names no design")
        header = text[:text.index("[")]
        if re.search(r"^name\s*=", header, flags=re.M):
            text = re.sub(r"^name\s*=.*$", f'name    = "{name}_burst"', text, count=1, flags=re.M)
        else:
            text = text.replace("include = ", f'name    = "{name}_burst"\ninclude = ', 1)
        with open(os.path.join(out_dir, f"{name}_burst.toml"), "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: burst_configs.py OUT_DIR RELEASE_CASES")
    sys.exit(main(*sys.argv[1:]))
