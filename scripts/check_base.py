import argparse
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser(description="files of a rebuilt layout against the SHA-256 that a release record gives")
parser.add_argument("record", help="release record with lines 'DIGEST  PATH'")
parser.add_argument("files", nargs="+")
arguments = parser.parse_args()

recorded = {}
with open(arguments.record) as record:
    for line in record:
        match = re.match(r"^\s*([0-9a-f]{64})  (\S+)\s*$", line)
        if match:
            recorded[os.path.basename(match.group(2))] = match.group(1)

failures = 0
for path in arguments.files:
    name = os.path.basename(path)
    if name not in recorded:
        print(f"{name}: no digest in {arguments.record}")
        failures += 1
        continue
    digest = hashlib.sha256()
    with open(path, "rb") as built:
        for block in iter(lambda: built.read(1 << 20), b""):
            digest.update(block)
    same = digest.hexdigest() == recorded[name]
    print(f"{name}: {digest.hexdigest()[:16]} built, {recorded[name][:16]} recorded, {'equal' if same else 'DIFFERENT'}")
    failures += not same

print(f"CHECK base {'PASS' if failures == 0 else 'FAIL'}")
sys.exit(1 if failures else 0)
