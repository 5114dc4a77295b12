#!/usr/bin/env python3
"""Compare two builds of the design, file by file, at both levels.

    python3 scripts/compare_builds/compare_builds.py BUILD_A BUILD_B [--report FILE]

BUILD_A and BUILD_B are build folders (a checkout's build/). Every stage database, netlist, DEF, timing view and
LEF under tia_channel/ and tia_chip/ is compared byte for byte. Where two files differ in bytes, the file is
compared again by content:

* a SPEF without its *DATE line;
* a GDS with KLayout's strmcmp, which ignores the library's dates;
* a database by a listing that OpenROAD writes of it (scripts/compare_builds/dump_db.py): each instance with its
  master, place, orientation, status and pin access points, each net with its pins in order, its wire and its
  routing guides.

It prints one line per file and ends with 'N files equal in bytes, N equal in content, N differ'. It exits 1 if any
file differs in content, is in one build only, or can't be compared (a missing tool or a failed listing), and 0
otherwise.
"""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
LEVELS = ("tia_channel", "tia_chip")
SUFFIXES = (".odb", ".v", ".def", ".lef", ".lib", ".spef", ".gds")


def listed(build):
    """Relative paths of the compared files of a build."""
    found = set()
    for level in LEVELS:
        top = os.path.join(build, level)
        if not os.path.isdir(top):
            continue
        for folder in (top, os.path.join(top, "abstract")):
            if not os.path.isdir(folder):
                continue
            for name in os.listdir(folder):
                path = os.path.join(folder, name)
                if os.path.isfile(path) and name.endswith(SUFFIXES):
                    found.add(os.path.relpath(path, build))
    return found


def digest(path, skip_prefix=None):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if skip_prefix is not None and line.startswith(skip_prefix):
                continue
            sha.update(line)
    return sha.hexdigest()


def same_bytes(a, b):
    return os.path.getsize(a) == os.path.getsize(b) and digest(a) == digest(b)


def dump_db(path, scratch):
    """Content listing of a database, written by OpenROAD; raises on failure."""
    out = os.path.join(scratch, hashlib.sha256(os.path.abspath(path).encode()).hexdigest()[:16] + ".txt")
    result = subprocess.run(
        ["openroad", "-no_init", "-python", "-exit", os.path.join(HERE, "dump_db.py"), path, out],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    if result.returncode != 0 or not os.path.isfile(out):
        raise RuntimeError("listing of %s failed: %s" % (path, " ".join(result.stdout[-400:].split())))
    with open(out) as stream:
        last = stream.read().rstrip("\n").rsplit("\n", 1)[-1]
    if not last.startswith("end "):
        raise RuntimeError("listing of %s is cut off" % path)
    return digest(out)


def same_content(rel, a, b, scratch):
    """(equal, how) for two files that differ in bytes."""
    if rel.endswith(".spef"):
        return digest(a, b"*DATE") == digest(b, b"*DATE"), "SPEF without *DATE"
    if rel.endswith(".gds"):
        tool = shutil.which("strmcmp")
        if tool is None:
            raise RuntimeError("strmcmp is not on PATH")
        result = subprocess.run([tool, a, b], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=1800)
        return result.returncode == 0, "strmcmp"
    if rel.endswith(".odb"):
        return dump_db(a, scratch) == dump_db(b, scratch), "database listing"
    return False, "text"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("build_a")
    parser.add_argument("build_b")
    parser.add_argument("--report", help="also write the lines to this file")
    args = parser.parse_args()

    files_a, files_b = listed(args.build_a), listed(args.build_b)
    if not files_a or not files_b:
        print("compare_builds: a build has no files to compare", file=sys.stderr)
        return 1
    lines = []
    counts = {"bytes": 0, "content": 0, "differ": 0}
    failed = False
    with tempfile.TemporaryDirectory() as scratch:
        for rel in sorted(files_a | files_b):
            a, b = os.path.join(args.build_a, rel), os.path.join(args.build_b, rel)
            if rel not in files_a or rel not in files_b:
                lines.append("ONLY     %s (in %s only)" % (rel, "A" if rel in files_a else "B"))
                counts["differ"] += 1
                failed = True
                continue
            if same_bytes(a, b):
                lines.append("bytes    %s" % rel)
                counts["bytes"] += 1
                continue
            try:
                equal, how = same_content(rel, a, b, scratch)
            except (RuntimeError, subprocess.TimeoutExpired, OSError) as error:
                lines.append("ERROR    %s: %s" % (rel, error))
                counts["differ"] += 1
                failed = True
                continue
            if equal:
                lines.append("content  %s (bytes differ; equal by %s)" % (rel, how))
                counts["content"] += 1
            else:
                lines.append("DIFFER   %s (by %s)" % (rel, how))
                counts["differ"] += 1
                failed = True
    lines.append("%d files equal in bytes, %d equal in content, %d differ"
                 % (counts["bytes"], counts["content"], counts["differ"]))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
