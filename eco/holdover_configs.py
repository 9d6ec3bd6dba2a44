#!/usr/bin/env python3
# ==========================================================================
# holdover_configs.py : sign-off files for credit_return on two RTL copies
# ==========================================================================

import json
import os
import re
import sys

DESIGN = "designs/ebro_fec_eco.json"
CONFIG = "signoff/ebro_fec_eco.toml"
ECO_RTL = "build/eco/src/rtl/"


def main(out_dir, lost_rtl):
    os.makedirs(out_dir, exist_ok=True)
    with open(DESIGN) as handle:
        original = json.load(handle)
    with open(CONFIG) as handle:
        config = handle.read()

    for name, rtl in (("eco", ECO_RTL), ("lost", lost_rtl.rstrip("/") + "/")):
        description = json.loads(json.dumps(original))
        description["files"] = [rtl + path[len(ECO_RTL):] if path.startswith(ECO_RTL) else path
                                for path in description["files"]]
        description["bench"]["plusargs"] = ["+test=credit_return +case_dir=eco/cases"]
        description["bench"]["data"] = ["eco/cases"]
        design_out = os.path.join(out_dir, f"{name}_holdover.json")
        with open(design_out, "w") as handle:
            json.dump(description, handle, indent=2)

        text, count = re.subn(r"^design\s*=.*$", f'design  = "{design_out}"', config, count=1,
                              flags=re.M)
        if count != 1:
            raise SystemExit(f"holdover_configs: {CONFIG} names no design")
        text, count = re.subn(r"^name\s*=.*$", f'name    = "{name}_holdover"', text, count=1,
                              flags=re.M)
        if count != 1:
            raise SystemExit(f"holdover_configs: {CONFIG} has no name")
        with open(os.path.join(out_dir, f"{name}_holdover.toml"), "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: holdover_configs.py OUT_DIR LOST_RTL")
    sys.exit(main(*sys.argv[1:]))
