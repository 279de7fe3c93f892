# ==========================================================================
# inputs.py: hand-off inputs present and as signed off
# ==========================================================================

import argparse
import hashlib
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chip", required=True)
parser.add_argument("--track", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--signed", nargs="+", required=True)
parser.add_argument("--inputs", nargs="+", required=True)
options = parser.parse_args()

# Every input, before anything is written
reports = [os.path.join(options.signoff, level, "report.json") for level in options.levels]
missing = [path for path in options.inputs + options.signed + reports if not os.path.isfile(path)]
if missing:
    for path in missing:
        print(f"handoff: missing input {path}")
    sys.exit(f"handoff: {len(missing)} inputs missing; make signoff builds them")

# ==========================================================================
# Sign-off digests
# ==========================================================================

# Sign-off records the SHA-256 of every file that it read, by its path in
# the checkout. The chip and track folders stand in for build/moorhen_bb and
# build/track, so that a copied build can be checked too.
folders = {"build/moorhen_bb/": options.chip, "build/track/": options.track}


def local_path(key):
    for prefix, folder in folders.items():
        if key.startswith(prefix):
            return os.path.normpath(os.path.join(folder, key[len(prefix):]))
    return os.path.normpath(key)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


read_by_signoff = {}
for report in reports:
    with open(report) as handle:
        content = json.load(handle)
    if not content.get("inputs"):
        sys.exit(f"handoff: {report} lists no inputs")
    print(f"handoff: {report}: verdict {content.get('verdict', 'missing')}")
    for key, value in content["inputs"].items():
        read_by_signoff.setdefault(local_path(key), []).append((report, value))

failed = 0
for path in options.signed:
    records = read_by_signoff.get(os.path.normpath(path))
    if not records:
        print(f"handoff: sign-off did not read {path}")
        failed += 1
        continue
    actual = digest(path)
    for report, expected in records:
        if actual != expected:
            print(f"handoff: {path} differs from the file that {report} read")
            failed += 1
if failed:
    sys.exit(f"handoff: {failed} inputs are not those that sign-off read")
print(f"handoff: {len(options.inputs) + len(options.signed)} inputs present, "
      f"{len(options.signed)} as sign-off read them")
