#!/usr/bin/env python3
"""Copy of ncm_group.sv with segment_busy stuck at 1, so that every head register copy loads in every cycle."""

import argparse
import sys
from pathlib import Path

TERM = "segment_busy[k / SEGMENT] = segment_busy[k / SEGMENT] || enable_next[k];"
STUCK = "segment_busy[k / SEGMENT] = 1'b1;"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="rtl/ncm_group.sv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.source).read_text()
    found = text.count(TERM)
    if found != 1:
        print(f"mutate_group: expected the segment_busy term once in {args.source}, found it {found} times")
        sys.exit(1)

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text.replace(TERM, STUCK))
    print(f"mutate_group: wrote {out} with segment_busy stuck at 1")


if __name__ == "__main__":
    main()
