#!/usr/bin/env python3
"""Content stamp of a flow stage."""
import argparse
import hashlib
import os
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def section_text(path, names):
    """The lines before the first section and those of the named sections.

    A section begins at a comment line that follows a blank line, such as
    '# Floorplan', and runs to the next one.
    """
    kept = []
    current = None
    previous = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("# ") and previous.strip() == "":
                current = line[2:].strip()
            if current is None or current in names:
                kept.append(line)
            previous = line
    missing = [name for name in names if f"# {name}\n" not in kept]
    return "".join(kept), missing


def list_entries(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                entries.append(line)
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", help="stamp file to write")
    parser.add_argument("--file", action="append", default=[], help="input file")
    parser.add_argument("--list", action="append", default=[],
                        help="file list: the list and every file it names")
    parser.add_argument("--section", action="append", default=[], nargs=2,
                        metavar=("FILE", "NAME"),
                        help="one section of a settings file, with the lines before the first")
    parser.add_argument("--value", action="append", default=[],
                        help="setting or tool version, as text")
    args = parser.parse_args()

    files = list(args.file)
    for listing in args.list:
        files.append(listing)
        files.extend(list_entries(listing))

    lines = []
    for path in files:
        if not os.path.isfile(path):
            print(f"stamp: missing input {path}", file=sys.stderr)
            return 1
        lines.append(f"file {file_digest(path)} {path}")
    sections = {}
    for path, name in args.section:
        sections.setdefault(path, []).append(name)
    for path, names in sections.items():
        if not os.path.isfile(path):
            print(f"stamp: missing input {path}", file=sys.stderr)
            return 1
        text, missing = section_text(path, names)
        if missing:
            print(f"stamp: no section {', '.join(missing)} in {path}", file=sys.stderr)
            return 1
        digest = hashlib.sha256(text.encode()).hexdigest()
        lines.append(f"section {digest} {path} {' '.join(names)}")
    for value in args.value:
        lines.append("value " + hashlib.sha256(value.encode()).hexdigest() + " " + value)
    manifest = "\n".join(lines) + "\n"
    total = hashlib.sha256(manifest.encode()).hexdigest()
    text = f"{total}\n{manifest}"

    # Rewrite the stamp only on a new hash, because make compares its date
    old = None
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    name = os.path.basename(args.stamp)
    if old == text:
        print(f"stamp: {name} unchanged")
        return 0
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.stamp + ".new", args.stamp)
    print(f"stamp: {name} changed, {total[:12]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
