#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys

MANIFEST = "MANIFEST.txt"
CONSTRAINTS = "/constraints/"
REFERENCE = re.compile(r"\$constraints/([A-Za-z0-9_./-]+)")
EXTERNAL = re.compile(r"^\s*source\s+(/\S+)\s*$")


class ManifestError(Exception):
    pass


def git(repo, *args):
    try:
        result = subprocess.run(["git", "-C", repo, *args], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise ManifestError(f"git {' '.join(args)} failed in {repo}: {error}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def present_files(folder):
    found = set()
    for root, _, names in os.walk(folder):
        for name in names:
            found.add(os.path.relpath(os.path.join(root, name), folder))
    found.discard(MANIFEST)
    return found


# SDC SOURCES
# An entry file finds the others below its own folder ($constraints), so each reference must
# resolve inside the same hand-off folder. Absolute sources stay outside the hand-off.
def check_constraints(folder, expected):
    faults = []
    externals = {}
    for name in expected:
        if CONSTRAINTS not in "/" + name or not name.endswith(".sdc"):
            continue
        root = ("/" + name).split(CONSTRAINTS, 1)[0].lstrip("/")
        with open(os.path.join(folder, name)) as handle:
            for number, line in enumerate(handle, 1):
                for reference in REFERENCE.findall(line):
                    target = os.path.normpath(os.path.join(root, "constraints", reference))
                    if target not in expected:
                        faults.append(f"{name}:{number}: sources {reference}, which the hand-off lacks")
                match = EXTERNAL.match(line)
                if match:
                    path = match.group(1)
                    if not os.path.isfile(path):
                        faults.append(f"{name}:{number}: sources {path}, which does not exist here")
                    externals.setdefault(path, []).append(name)
    return faults, externals


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off folder and write its manifest.")
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--repo", required=True, help="project checkout, for the commit")
    parser.add_argument("files", nargs="+", help="every file that the hand-off must hold, relative to --dir")
    args = parser.parse_args()

    manifest = os.path.join(args.dir, MANIFEST)
    if os.path.exists(manifest):
        os.remove(manifest)

    expected = set(args.files)
    if len(expected) != len(args.files):
        raise ManifestError("a file is named twice in the expected list")
    for name in expected:
        if os.path.isabs(name) or ".." in name.split("/"):
            raise ManifestError(f"expected file {name} is not a plain path inside the hand-off")
    if not os.path.isdir(args.dir):
        raise ManifestError(f"no hand-off folder {args.dir}")

    faults = []
    for name in sorted(expected):
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path):
            faults.append(f"missing: {name}")
        elif os.path.getsize(path) == 0:
            faults.append(f"empty: {name}")
    for name in sorted(present_files(args.dir) - expected):
        faults.append(f"not expected: {name}")
    if faults:
        raise ManifestError("\n".join(faults))

    sdc_faults, externals = check_constraints(args.dir, expected)
    if sdc_faults:
        raise ManifestError("\n".join(sdc_faults))

    commit = git(args.repo, "rev-parse", "HEAD").strip()
    changes = git(args.repo, "status", "--porcelain", "--untracked-files=all").splitlines()

    # FILES
    rows = []
    for name in sorted(expected):
        path = os.path.join(args.dir, name)
        rows.append((name, os.path.getsize(path), sha256(path)))

    width = max(len(name) for name, _, _ in rows)
    size_width = max(len("bytes"), max(len(str(size)) for _, size, _ in rows))
    lines = ["LODEN-LSW hand-off views", "",
             f"commit  {commit}",
             "tree    clean" if not changes else f"tree    {len(changes)} paths differ from the commit"]
    lines += [f"        {change}" for change in changes]
    for path, names in sorted(externals.items()):
        lines.append(f"needs   {path} (sourced by {', '.join(sorted(names))})")
    lines += ["", f"{'file':<{width}}  {'bytes':>{size_width}}  sha256"]
    lines += [f"{name:<{width}}  {size:>{size_width}}  {digest}" for name, size, digest in rows]
    lines += ["", f"{len(rows)} files, {sum(size for _, size, _ in rows)} bytes"]

    with open(manifest + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(manifest + ".part", manifest)
    print(f"handoff manifest: {len(rows)} files, {manifest}" + ("" if not changes else f" (tree has {len(changes)} changes)"))


if __name__ == "__main__":
    try:
        main()
    except ManifestError as error:
        print(f"handoff manifest: FAIL\n{error}", file=sys.stderr)
        sys.exit(1)
