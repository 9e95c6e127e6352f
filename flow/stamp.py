#!/usr/bin/env python3
# Content stamp for a flow stage

import hashlib
import os
import sys

stamp = sys.argv[1]
digest = hashlib.sha256()

# Hash names and contents, not dates
for name in sys.argv[2:]:
    digest.update(name.encode())
    if os.path.isfile(name):
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    else:
        digest.update(b"missing")
digest.update(os.environ.get("STAMP_SETTINGS", "").encode())

# Rewrite the stamp only when the inputs changed
value = digest.hexdigest() + "\n"
old = None
if os.path.exists(stamp):
    with open(stamp) as handle:
        old = handle.read()
if old != value:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(value)
    print(f"stamp: {stamp} changed")
