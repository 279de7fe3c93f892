# ==========================================================================
# manifest.py: size, SHA-256 and commit of every hand-off file
# ==========================================================================

import argparse
import hashlib
import json
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--files", nargs="+", required=True)
options = parser.parse_args()


def git(*arguments):
    # Optional locks off, so that reading the status never rewrites the index
    environment = dict(os.environ, GIT_OPTIONAL_LOCKS="0")
    result = subprocess.run(["git", *arguments], capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


commit = git("rev-parse", "HEAD").strip()
if git("status", "--porcelain", "--untracked-files=normal").strip():
    commit += "-dirty"

verdicts = []
for level in options.levels:
    with open(os.path.join(options.signoff, level, "report.json")) as handle:
        verdicts.append(f"{level} {json.load(handle).get('verdict', 'missing')}")

rows = []
for name in sorted(options.files):
    path = os.path.join(options.root, name)
    if not os.path.isfile(path):
        sys.exit(f"manifest: {path} was not written")
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    rows.append((name, str(os.path.getsize(path)), sha.hexdigest(), commit))

rule = "# " + "=" * 74
width = max(len(row[0]) for row in rows)
lines = [
    rule,
    "# MANIFEST: Moorhen-BB hand-off views",
    rule,
    "",
    "# Written by flow/handoff/manifest.py. Sign-off verdicts: " + ", ".join(verdicts) + ".",
    "",
    f"{'file':<{width}}  {'bytes':>10}  {'sha256':<64}  commit",
]
lines += [f"{name:<{width}}  {size:>10}  {sha}  {row_commit}" for name, size, sha, row_commit in rows]

# Written whole or not at all
target = os.path.join(options.root, "MANIFEST")
with open(target + ".new", "w") as handle:
    handle.write("\n".join(lines) + "\n")
os.replace(target + ".new", target)
print(f"manifest: {len(rows)} files, commit {commit}, sign-off {', '.join(verdicts)}")
