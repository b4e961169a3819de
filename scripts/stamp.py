#!/usr/bin/env python3
"""Write a digest of a stage's inputs, touching the file only when the digest changes.

Usage: stamp.py STAMP [--text WORDS]... FILE...

make rebuilds a stage when its stamp is newer than its outputs, so a stage is redone when the
content of its inputs or its command changes, and not when only their dates do.
"""
import hashlib
import pathlib
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    stamp = pathlib.Path(argv[1])
    digest = hashlib.sha256()
    words = iter(argv[2:])
    for word in words:
        if word == "--text":
            digest.update(b"text\0" + next(words).encode() + b"\0")
            continue
        path = pathlib.Path(word)
        if not path.is_file():
            sys.exit(f"stamp.py: input {word} is missing")
        digest.update(b"file\0" + word.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    line = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)


if __name__ == "__main__":
    main(sys.argv)
