#!/usr/bin/env python3
import hashlib
import sys

stamp = sys.argv[1]
digest = hashlib.sha256(sys.stdin.buffer.read())
for path in sys.argv[2:]:
    digest.update(path.encode())
    with open(path, "rb") as file:
        digest.update(file.read())
text = digest.hexdigest() + "\n"

try:
    with open(stamp) as file:
        old = file.read()
except FileNotFoundError:
    old = None
# Rewritten only when the hash changes, so make reruns a stage on a change of
# content and never on a date alone.
if text != old:
    with open(stamp, "w") as file:
        file.write(text)
