#!/usr/bin/env python3
"""Digests of a release's built files, GDS without its dates

Writes or checks a list of SHA-256 digests, one file a line, relative to the
project root. A GDS file is digested record by record with the dates of its
BGNLIB and BGNSTR records set to zero, since the stream writer stamps them
with the time of the run; every other file byte for byte.

    release_digest.py write LIST FILE...    write the digests of the files
    release_digest.py check LIST            check the files against the list
"""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    if not path.endswith(".gds"):
        sha.update(data)
        return sha.hexdigest()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError("%s: record header cut short at byte %d" % (path, offset))
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError("%s: bad record length %d at byte %d" % (path, length, offset))
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        offset += length
        if kind == 0x0400:  # ENDLIB
            break
    return sha.hexdigest()


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("write", "check"):
        print(__doc__)
        return 2
    mode, listing = sys.argv[1], sys.argv[2]
    if mode == "write":
        with open(listing, "w") as out:
            out.write("# Written by scripts/release_digest.py; GDS digests leave out the stream dates\n")
            for path in sys.argv[3:]:
                out.write("%s  %s\n" % (digest(path), path))
        print("release_digest: %d files written to %s" % (len(sys.argv) - 3, listing))
        return 0
    failures = 0
    checked = 0
    with open(listing) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            expected, path = line.split()
            checked += 1
            try:
                found = digest(path)
            except (OSError, ValueError) as error:
                print("release_digest: FAIL %s: %s" % (path, error))
                failures += 1
                continue
            if found != expected:
                print("release_digest: FAIL %s differs from the release" % path)
                failures += 1
    if checked == 0:
        print("release_digest: FAIL %s lists no file" % listing)
        return 1
    if failures:
        print("release_digest: FAIL, %d of %d files differ" % (failures, checked))
        return 1
    print("release_digest: PASS, %d files as in %s" % (checked, listing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
