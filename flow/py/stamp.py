#!/usr/bin/env python3
# ============================================================================
# stamp.py
# Content hash of a stage's inputs
# ============================================================================

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--value", action="append", default=[],
                        help="a setting that the stage also depends on")
    args = parser.parse_args()

    lines = []
    for name in args.inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        file_digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{file_digest}  {name}")
    lines.extend(f"value  {value}" for value in args.value)
    text = "\n".join(lines) + "\n"

    # Make compares dates, so the stamp keeps its date while the content of
    # every input stays the same.
    stamp = Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
