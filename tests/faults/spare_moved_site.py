#!/usr/bin/env python3
"""Deliberate test bug: moves the first spare cell of the spared DEF one site east and rewrites its base digest."""

import re
import subprocess
import sys

path, digest = sys.argv[1], sys.argv[2]
text = open(path).read()
pattern = re.compile(r"^(\s*- spare_g\d+_\S+ \S+ .*?\( )(\d+) (\d+)( \))", re.M)
match = pattern.search(text)
if not match:
    sys.exit("spare_moved_site: no placed spare cell in " + path)
moved = f"{match.group(1)}{int(match.group(2)) + 54} {match.group(3)}{match.group(4)}"
text = text[:match.start()] + moved + text[match.end():]
open(path, "w").write(text)
subprocess.run([sys.executable, "scripts/base_digest.py", path, "--target", "make spares-base-digest",
                "--out", digest], check=True)
