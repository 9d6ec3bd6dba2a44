# ==========================================================================
# sums.py : sha256 of a file, read in blocks
# ==========================================================================
# Imported by flow/handoff.py and flow/flat_runs.py.

import hashlib


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        while True:
            block = reader.read(1 << 22)
            if not block:
                break
            digest.update(block)
    return digest.hexdigest()
