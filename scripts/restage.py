#!/usr/bin/env python3
"""Gives each committed file back the date at which its present content was first seen.

make, and the flow's own make inside it, judge a stage out of date by file dates. A new
checkout dates every file at the checkout, so with a build folder kept from an earlier
checkout every stage would run again. This script keeps, in the build folder, the content
hash of each committed file and the date at which that content was first seen. A file whose
content matches its record gets that date back; a file that is new or changed keeps its own
date and is recorded with it, so the stages that read it run again and no others do.

    restage.py BUILD_DIR        from the project's root (the Makefile calls it once per make)
    restage.py --selftest       checks the rules above on files in a temporary folder
"""
import hashlib
import json
import os
import subprocess
import sys
import tempfile

STATE = "restage.json"


def tracked_files(root):
    """Committed files under root, from git, or every file outside build/ and .git/."""
    try:
        out = subprocess.run(["git", "-C", root, "ls-files", "-z"], check=True,
                             capture_output=True).stdout
        names = [n for n in out.decode().split("\0") if n]
    except (OSError, subprocess.CalledProcessError):
        names = []
        for folder, dirs, files in os.walk(root):
            dirs[:] = [d for d in dirs if not (folder == root and d in ("build", ".git"))]
            for name in files:
                names.append(os.path.relpath(os.path.join(folder, name), root))
    return sorted(n for n in names if os.path.isfile(os.path.join(root, n))
                  and not os.path.islink(os.path.join(root, n)))


def digest(path):
    h = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def restage(root, build):
    """Returns (restored, recorded) counts."""
    state_path = os.path.join(build, STATE)
    state = {}
    if os.path.exists(state_path):
        with open(state_path) as stream:
            state = json.load(stream)
    restored = recorded = 0
    for name in tracked_files(root):
        path = os.path.join(root, name)
        sha = digest(path)
        stat = os.stat(path)
        entry = state.get(name)
        if entry and entry[0] == sha:
            if stat.st_mtime_ns != entry[1]:
                os.utime(path, ns=(stat.st_atime_ns, entry[1]))
                restored += 1
        else:
            state[name] = [sha, stat.st_mtime_ns]
            recorded += 1
    os.makedirs(build, exist_ok=True)
    tmp = state_path + ".tmp%d" % os.getpid()
    with open(tmp, "w") as stream:
        json.dump(state, stream, indent=0, sort_keys=True)
    os.replace(tmp, state_path)
    return restored, recorded


def selftest():
    with tempfile.TemporaryDirectory() as top:
        root = os.path.join(top, "repo")
        build = os.path.join(top, "build")
        os.makedirs(root)
        same, changed = os.path.join(root, "same.tcl"), os.path.join(root, "changed.tcl")
        for path, text in ((same, "a\n"), (changed, "b\n")):
            with open(path, "w") as stream:
                stream.write(text)
            os.utime(path, ns=(10**18, 10**18))
        assert restage(root, build) == (0, 2)
        # A new checkout: every file dated later, one of them with new content.
        with open(changed, "w") as stream:
            stream.write("c\n")
        for path in (same, changed):
            os.utime(path, ns=(2 * 10**18, 2 * 10**18))
        assert restage(root, build) == (1, 1), "one restored, one recorded"
        assert os.stat(same).st_mtime_ns == 10**18, "unchanged content gets its first date back"
        assert os.stat(changed).st_mtime_ns == 2 * 10**18, "changed content keeps its own date"
        # Content changed back to what an earlier record held is still a change.
        with open(changed, "w") as stream:
            stream.write("b\n")
        os.utime(changed, ns=(3 * 10**18, 3 * 10**18))
        assert restage(root, build) == (0, 1)
        assert os.stat(changed).st_mtime_ns == 3 * 10**18
        # A bad input: a record that no longer matches must not restore a date.
        state_path = os.path.join(build, STATE)
        with open(state_path) as stream:
            state = json.load(stream)
        state["same.tcl"][0] = "0" * 64
        with open(state_path, "w") as stream:
            json.dump(state, stream)
        os.utime(same, ns=(4 * 10**18, 4 * 10**18))
        assert restage(root, build) == (0, 1)
        assert os.stat(same).st_mtime_ns == 4 * 10**18
    print("restage selftest: PASS")


def main(argv):
    if argv[1:] == ["--selftest"]:
        selftest()
        return 0
    if len(argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    root = os.getcwd()
    restored, recorded = restage(root, os.path.abspath(argv[1]))
    print("restage: %d dates restored, %d files recorded" % (restored, recorded))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
