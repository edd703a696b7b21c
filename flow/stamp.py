#!/usr/bin/env python3
"""Content key of a flow stage"""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key_file", help="written only when the key changes")
    parser.add_argument("--files", nargs="*", default=[], help="inputs whose content counts")
    parser.add_argument("--text", nargs="*", default=[], help="settings whose value counts")
    parser.add_argument("--after", nargs="*", default=[], help="key files of earlier stages")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for path in args.files + args.after:
        if not os.path.isfile(path):
            print(f"stamp.py: missing input {path}", file=sys.stderr)
            return 1
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    key = digest.hexdigest() + "\n"

    # Rewrite only on a change, so that make sees a new time only then
    old = None
    if os.path.isfile(args.key_file):
        with open(args.key_file) as handle:
            old = handle.read()
    if old != key:
        os.makedirs(os.path.dirname(os.path.abspath(args.key_file)), exist_ok=True)
        with open(args.key_file, "w") as handle:
            handle.write(key)
        print(f"stamp.py: {os.path.basename(args.key_file)} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
