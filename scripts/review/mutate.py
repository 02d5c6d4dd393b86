#!/usr/bin/env python3
"""Faulty copies of the RTL, one for each fault that the design review describes."""

import argparse
import sys
from pathlib import Path

# name: (RTL file, text in the RTL, faulty text, the finding's failing case)
MUTATIONS = {
    "lane_hold": ("rtl/ncm_lane.sv",
                  "assign enable_next = first_in ? mask : enable && !last;",
                  "assign enable_next = first_in ? mask : enable;",
                  "a lane keeps its mask bit after its window's last marker"),
    "marker_reset": ("rtl/ncm_lane.sv",
                     "    if (reset) begin\n      first <= 1'b0;\n      last <= 1'b0;\n    end else begin\n"
                     "      first <= first_in;\n      last <= last_in;\n    end",
                     "    first <= first_in;\n    last <= last_in;",
                     "core reset leaves the lanes' window markers as they are"),
    "flag_from_reset": ("rtl/ncm_reset_sync.sv",
                        "released <= release_chain[1] & ~hold[1];",
                        "released <= ~hold[1];",
                        "the release flag follows the synchronous reset alone"),
    "span_full": ("rtl/ncm_group.sv",
                  "localparam int SPAN = (REACH + SEGMENT < LANES ? REACH + SEGMENT : LANES) + 1;",
                  "localparam int SPAN = REACH + SEGMENT + 1;",
                  "the last segment's counter loads 8 (s + 1) + 1 whatever N is"),
    "busy_request": ("rtl/ncm_ring.sv",
                     "assign busy = request | acknowledge_sync;",
                     "assign busy = request;",
                     "the ring node raises a new request before the acknowledge has fallen"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutation", required=True, choices=sorted(MUTATIONS))
    parser.add_argument("--out", required=True, help="file to write the faulty copy to")
    args = parser.parse_args()

    source, text, faulty, _ = MUTATIONS[args.mutation]
    original = Path(source).read_text()
    if original.count(text) != 1:
        print(f"mutate: '{text}' is not found exactly once in {source}")
        sys.exit(1)
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(original.replace(text, faulty))
    print(f"mutate: {args.mutation}: {source} -> {out}")


if __name__ == "__main__":
    main()
