#!/usr/bin/env python3
# ============================================================================
# scan_chain_cut.py : netlist copy with one flop cut out of a chain
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tb"))
import scan_chains  # noqa: E402

CHAIN = 3
TOP = "ebro_lane"


def instance_block(text, name):
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name
    start = text.find(" " + escaped + " (")
    if start < 0:
        start = text.find(" " + escaped + "(")
    if start < 0:
        raise SystemExit(f"scan_chain_cut: instance {name} not found")
    return start, text.index(");", start) + 2


def si_text(block):
    match = re.search(r"\.SI\(([^()]*)\)", block)
    if not match:
        raise SystemExit("scan_chain_cut: no SI connection")
    return match


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    module = scan_chains.parse([source])[TOP]
    chain = scan_chains.Tracer({TOP: module}).table(TOP)[CHAIN]

    # Take out the first flop of the chain's second half whose successor
    # hangs straight on its QN: the successor then takes the flop's own SI.
    def connection(name, pin):
        for pin_name, bits in module.instances[name][1]:
            if pin_name == pin:
                return bits[0]
        return None

    flops = chain["flops"]
    for index in range(len(flops) // 2, len(flops) - 1):
        removed, successor = flops[index], flops[index + 1]
        if connection(successor, "SI") == connection(removed, "QN"):
            break
    else:
        raise SystemExit(f"scan_chain_cut: chain {CHAIN} has no direct link to cut")

    start, end = instance_block(text, removed)
    new_si = si_text(text[start:end]).group(1)
    start, end = instance_block(text, successor)
    block = text[start:end]
    old = si_text(block)
    block = block[:old.start(1)] + new_si + block[old.end(1):]
    text = text[:start] + block + text[end:]

    with open(target, "w") as handle:
        handle.write(text)
    print(f"chain {CHAIN} of {TOP}: {removed} (stage {index + 1} of {chain['length']}) bypassed, "
          f"{successor} now shifts from {new_si.strip()}")


if __name__ == "__main__":
    main()
