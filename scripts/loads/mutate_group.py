#!/usr/bin/env python3
"""Copies of an RTL file with one known fault each, for the self-tests of the segment-load and unit-gate checks."""

import argparse
import sys
from pathlib import Path

# busy: segment_busy stuck at 1, so that every head register copy loads in every cycle.
# reload: a segment clock no longer waits for markers that entered the band while it ran, so the first
# marker of a narrow pass that follows a wide one stops inside the segments beyond it.
# band: the band enable held at 1 after reset, as if live_3 were stuck at 1 in it, so the band clock never stops.
# pipe (rtl/ncm_energy.sv): the energy pipeline gate's enable without valid_5, so the running peak misses
# the edge of a lane's last result.
# sample (rtl/ncm_capture.sv): the capture's sample gate without its reset term, so a reset that comes
# while no sample arrives leaves the capture running.
MUTATIONS = {
    "busy": ("segment_busy[k / SEGMENT] = segment_busy[k / SEGMENT] || enable_next[k];",
             "segment_busy[k / SEGMENT] = 1'b1;"),
    "band": ("band_enable <= live_2 || live_3 || drain != '0;",
             "band_enable <= live_2 || 1'b1 || drain != '0;"),
    "pipe": ("valid_1 || valid_2 || valid_3 || valid_4 || valid_5 || reset",
             "valid_1 || valid_2 || valid_3 || valid_4 || reset"),
    "sample": (".enable      (sample_valid || reset),", ".enable      (sample_valid),"),
    "reload": ("(live_3 && segment_reach[s]) || (marker_entering && segment_enable[s]);",
               "(live_3 && segment_reach[s]);"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="rtl/ncm_group.sv")
    parser.add_argument("--mutation", choices=sorted(MUTATIONS), default="busy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.source).read_text()
    term, fault = MUTATIONS[args.mutation]
    found = text.count(term)
    if found != 1:
        print(f"mutate_group: expected the {args.mutation} term once in {args.source}, found it {found} times")
        sys.exit(1)

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text.replace(term, fault))
    print(f"mutate_group: wrote {out} with the {args.mutation} fault")


if __name__ == "__main__":
    main()
