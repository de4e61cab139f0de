#!/usr/bin/env python3
"""Give every tracked file the date it had when its content was last seen.

A fresh checkout stamps every file with the checkout time, which would make
every stage of the flow look stale. Make compares dates, so a file whose
content is unchanged gets back the date recorded with that content, and a
stage is redone only when the content of one of its inputs changed.
"""
import hashlib
import json
import os
import subprocess
import sys

state_path = os.path.join("build", ".content_dates.json")
if not os.path.isdir("build"):
    sys.exit(0)

try:
    with open(state_path) as handle:
        state = json.load(handle)
except (OSError, ValueError):
    state = {}

listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True)
paths = [path for path in listing.stdout.decode().split("\0") if path]

for path in paths:
    if not os.path.isfile(path) or os.path.islink(path):
        continue
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    known = state.get(path)
    if known and known[0] == digest:
        os.utime(path, ns=(known[1], known[1]))
    else:
        state[path] = [digest, os.stat(path).st_mtime_ns]

with open(state_path + ".tmp", "w") as handle:
    json.dump(state, handle)
os.replace(state_path + ".tmp", state_path)
