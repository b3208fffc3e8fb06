#!/usr/bin/env python3
"""Digest the netlists, layouts, parasitics and views of a build, or compare two digests.

build_digest.py BUILD_DIR            print one line per file: level, file, bytes, MD5, content MD5
build_digest.py --compare OLD NEW    compare two such listings by content MD5
"""

import hashlib
import struct
import sys
from pathlib import Path

LEVELS = ("ume_tile", "ume_sched", "ume_top")
PARTITIONS = ("ume_tile", "ume_sched")
GDS_STAMPED = (0x01, 0x05)


def level_files(build, level):
    files = [f"{level}/synth.v", f"{level}/final.def", f"{level}/final.v", f"{level}/final.spef",
             f"{level}/final.gds"]
    if level in PARTITIONS:
        files += [f"{level}/abstract/{level}{suffix}"
                  for suffix in (".lef", "_slow.lib", "_typical.lib", "_fast.lib")]
    views = build / "handoff" / level
    if views.is_dir():
        files += sorted(f"handoff/{level}/{path.name}" for path in views.iterdir()
                        if path.is_file() and path.name != "manifest.txt")
    return files


def content_md5(path):
    # the SPEF date line and the GDS library and cell dates carry the time of the run
    digest = hashlib.md5()
    if path.suffix == ".spef":
        with open(path, "rb") as stream:
            for line in stream:
                if not line.startswith(b"*DATE"):
                    digest.update(line)
    elif path.suffix == ".gds":
        data = path.read_bytes()
        offset = 0
        while offset + 4 <= len(data):
            length, record = struct.unpack_from(">HB", data, offset)
            if length < 4:
                break
            chunk = data[offset:offset + length]
            if record in GDS_STAMPED:
                chunk = chunk[:4] + bytes(length - 4)
            digest.update(chunk)
            offset += length
        digest.update(data[offset:])
    else:
        digest.update(path.read_bytes())
    return digest.hexdigest()


def digest_build(build):
    status = 0
    for level in LEVELS:
        for name in level_files(build, level):
            path = build / name
            if not path.is_file():
                print(f"{level} {name} missing - -")
                status = 1
                continue
            plain = hashlib.md5(path.read_bytes()).hexdigest()
            print(f"{level} {name} {path.stat().st_size} {plain} {content_md5(path)}")
    return status


def read_listing(path):
    entries = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        level, name, size, plain, content = line.split()
        entries[name] = (size, plain, content)
    return entries


def compare(old_path, new_path):
    old = read_listing(old_path)
    new = read_listing(new_path)
    status = 0
    for name in sorted(set(old) | set(new)):
        if name not in old or name not in new:
            print(f"ONLY-IN-{'NEW' if name in new else 'OLD'} {name}")
            status = 1
        elif "-" in (old[name][2], new[name][2]):
            print(f"MISSING {name}")
            status = 1
        elif old[name][1] == new[name][1]:
            print(f"IDENTICAL {name}")
        elif old[name][2] == new[name][2]:
            print(f"SAME-CONTENT {name} (differs only in run dates)")
        else:
            print(f"DIFFERS {name} ({old[name][0]} and {new[name][0]} bytes)")
            status = 1
    return status


def main():
    if len(sys.argv) == 2:
        sys.exit(digest_build(Path(sys.argv[1])))
    if len(sys.argv) == 4 and sys.argv[1] == "--compare":
        sys.exit(compare(sys.argv[2], sys.argv[3]))
    sys.exit(__doc__)


if __name__ == "__main__":
    main()
