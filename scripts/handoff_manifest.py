#!/usr/bin/env python3
# Manifest of the hand-off folder

import argparse
import hashlib
import os
import subprocess
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--run", required=True)
    parser.add_argument("--expect", nargs="+", required=True, help="every file that the folder must hold")
    args = parser.parse_args()

    # check the folder against the expected views
    present = sorted(name for name in os.listdir(args.folder) if name != "manifest.tsv")
    missing = [name for name in args.expect if name not in present]
    extra = [name for name in present if name not in args.expect]
    empty = [name for name in present if os.path.getsize(os.path.join(args.folder, name)) == 0]
    for label, names in (("missing", missing), ("unexpected", extra), ("empty", empty)):
        if names:
            sys.exit(f"handoff manifest: {label} in {args.folder}: {' '.join(names)}")

    # name the checkout
    # A tree with changes of its own is marked, since its commit alone does
    # not give the scripts that ran.
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"],
                             capture_output=True, text=True, check=True).stdout.strip()
    if changes:
        commit += "-modified"

    rows = []
    for name in present:
        path = os.path.join(args.folder, name)
        print(f"handoff manifest: hashing {name}", flush=True)
        rows.append((name, os.path.getsize(path), file_digest(path)))
    with open(os.path.join(args.folder, "manifest.tsv"), "w") as stream:
        stream.write(f"# run\t{args.run}\n# commit\t{commit}\n")
        stream.write("file\tbytes\tsha256\n")
        for name, size, digest in rows:
            stream.write(f"{name}\t{size}\t{digest}\n")
    print(f"handoff manifest: {len(rows)} files of run {args.run} at commit {commit}")


if __name__ == "__main__":
    main()
