#!/usr/bin/env python3
"""Hashes of a hand-off set's views, written as a reference or compared with one.

GDS files carry their write time in the library and structure headers, so
their hash is taken with those dates set to zero. Every other view is
hashed as it is.
"""
import argparse
import hashlib
import struct
import sys
from pathlib import Path

DATED_RECORDS = {0x0102, 0x0502}


def gds_undated_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: truncated record header")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                raise ValueError(f"{path}: record of length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: truncated record")
            if kind in DATED_RECORDS:
                body = bytes(len(body))
            digest.update(header)
            digest.update(body)
            if kind == 0x0400:
                break
    return digest.hexdigest()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def view_hash(path):
    return ("gds-undated", gds_undated_sha256(path)) if path.suffix == ".gds" else ("sha256", sha256(path))


def manifest_files(path):
    files = []
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 3:
            raise ValueError(f"{path}: unparsed line {line[:60]}")
        files.append(fields[0])
    if not files:
        raise ValueError(f"{path}: no view listed")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path, help="views folder with its kpd.views.txt")
    parser.add_argument("--reference", required=True, type=Path)
    parser.add_argument("--write", action="store_true", help="write the reference from the folder")
    parser.add_argument("--label", default="", help="run that made the views, for the reference's header")
    args = parser.parse_args()

    try:
        files = manifest_files(args.dir / "kpd.views.txt")
        if args.write:
            lines = [f"# Hashes of the views in {args.label or args.dir}, written by scripts/compare_views.py; generated",
                     "file\tkind\thash"]
            lines += ["\t".join((name, *view_hash(args.dir / name))) for name in files]
            args.reference.write_text("\n".join(lines) + "\n")
            print(f"wrote {len(files)} hashes to {args.reference}")
            return 0

        reference = {}
        for line in args.reference.read_text().splitlines():
            if not line or line.startswith("#") or line.startswith("file\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                raise ValueError(f"{args.reference}: unparsed line {line[:60]}")
            reference[fields[0]] = (fields[1], fields[2])
        if not reference:
            raise ValueError(f"{args.reference}: no hash")
    except (OSError, ValueError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    failures = 0
    for name, (kind, expected) in reference.items():
        path = args.dir / name
        if not path.is_file():
            print(f"FAIL  {name}: missing")
            failures += 1
            continue
        try:
            found_kind, found = view_hash(path)
        except (OSError, ValueError) as error:
            print(f"ERROR {error}", file=sys.stderr)
            return 2
        if (found_kind, found) != (kind, expected):
            print(f"FAIL  {name}: {found_kind} {found[:16]} against {kind} {expected[:16]}")
            failures += 1
        else:
            print(f"PASS  {name}: {kind} {found[:16]}")
    extra = sorted(set(files) - set(reference))
    if extra:
        print(f"FAIL  views not in the reference: {', '.join(extra)}")
        failures += 1
    print(f"{'FAIL' if failures else 'PASS'} {args.dir}: {len(reference) - failures + (1 if extra else 0)} of "
          f"{len(reference)} views equal the reference {args.reference}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
