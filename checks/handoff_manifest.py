"""Manifest of the hand-off views: name, size, SHA-256, the commit that wrote each and the build
that it comes from, named by its folder, level, stage and the hash of that stage's inputs."""

import argparse
import hashlib
import os
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def build_name(stamp):
    """FOLDER:LEVEL/STAGE@HASH of a stage's stamp, the folder being where the build lies."""
    stamp = Path(stamp)
    text = stamp.read_text().split()
    if not text or len(text[0]) != 64:
        sys.exit(f"{stamp} holds no input hash")
    folder = Path(os.path.realpath(stamp.parent.parent)).name
    return f"{folder}:{stamp.parent.name}/{stamp.name.removesuffix('.stamp')}@{text[0][:12]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--commits", required=True, help="folder with the commit that wrote each view, by file name")
    parser.add_argument("--root", required=True, help="folder that the view names count from")
    parser.add_argument("views", nargs="+", metavar="VIEW=STAMP")
    arguments = parser.parse_args()

    rows = []
    for entry in arguments.views:
        view, stamp = entry.split("=", 1)
        path = Path(view)
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"FAIL {view} is missing or empty")
        written = Path(arguments.commits) / path.name
        if not written.is_file() or not written.read_text().strip():
            sys.exit(f"FAIL no commit is recorded for {view}")
        rows.append((str(path.relative_to(arguments.root)), str(path.stat().st_size), sha256(path),
                     written.read_text().strip(), build_name(stamp)))

    header = ("view", "bytes", "sha256", "commit", "build")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
