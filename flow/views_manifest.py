#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# views_manifest.py : source and checksums of a level's views
# ------------------------------------------------------------------------------
# Usage: views_manifest.py --level NAME [--run LABEL] --layout DB --out FILE VIEW...

import argparse
import datetime
import hashlib
import pathlib
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# The commit is the checkout's, marked dirty where tracked files differ from it.
def checkout():
    try:
        return subprocess.run(
            ["git", "describe", "--always", "--dirty", "--abbrev=12", "--exclude=*"],
            check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def earlier_run(path, layout):
    fields = {}
    try:
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("run", "layout"):
                fields[words[0]] = words
    except OSError:
        return ""
    if fields.get("layout", [])[-1:] == [layout] and "run" in fields:
        return fields["run"][1]
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()

    missing = [view for view in arguments.views if not pathlib.Path(view).is_file()]
    if missing or not pathlib.Path(arguments.layout).is_file():
        sys.exit("views_manifest.py: missing " + " ".join(missing or [arguments.layout]))

    # Without a label, the views keep the one that their layout was given.
    layout = digest(arguments.layout)
    run = arguments.run or earlier_run(arguments.out, layout) or "unnamed"

    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        f"# {pathlib.Path(arguments.out).name} : views of {arguments.level} and their source",
        f"{'level':<8} {arguments.level}",
        f"{'run':<8} {run}",
        f"{'commit':<8} {checkout()}",
        f"{'layout':<8} {arguments.layout} sha256 {layout}",
        f"{'written':<8} {written}",
        "",
    ]
    for view in arguments.views:
        lines.append(f"{digest(view)}  {pathlib.Path(view).name}")
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
