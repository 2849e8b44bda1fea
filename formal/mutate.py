#!/usr/bin/env python3
"""Writes a mutant of one RTL file, with its module renamed, for the formal checks."""

import argparse
import pathlib
import sys

# lane 1's tail entry of the router fills without feed_valid
LANE_FILL = ("assign fill = feed_valid && feed_pe == 2'(p) &&",
             "assign fill = (feed_valid || (p == 1 && e == 1)) && feed_pe == 2'(p) &&")

# Each mutant names its source, its module and the exact text it changes.
MUTANTS = {
    # tile mutant 103 of release 1.4: the V receive word is taken in every cycle, here through its leaf gates
    "comm_v_capture": (
        "rtl/pec_comm.sv",
        "pec_comm",
        [(".enable     (nbr_v_rx_valid),", ".enable     (1'b1),")],
    ),
    # tile mutant 5 of release 1.5: the fourth R receive leaf gate is always open
    "comm_r_capture": (
        "rtl/pec_comm.sv",
        "pec_comm",
        [(".enable     (rtr_rx_valid),", ".enable     (rtr_rx_valid || i == 3),")],
    ),
    # cluster mutant 20: the core's view of the configuration reset is stuck at 0
    "reset_sync_peer": (
        "rtl/pec_reset_sync.sv",
        "pec_reset_sync",
        [("logic [STAGES-1:0] chain;\n",
          "logic [STAGES-1:0] chain;\n  logic peer_in_reset_original;\n\n  assign peer_in_reset = 1'b0;\n"),
         ("peer_in_reset <= 1'b1;", "peer_in_reset_original <= 1'b1;"),
         ("peer_in_reset <= !peer_rst_n;", "peer_in_reset_original <= !peer_rst_n;")],
    ),
    # cluster mutant 6 of release 1.5: lane 1's tail entry fills in cycles without a feed
    "router_lane_fill": (
        "rtl/pec_router.sv",
        "pec_router",
        [LANE_FILL],
    ),
    # fault of router_lane_fill: also, lane 1's head takes the feeder's pixel when it shifts
    "router_lane_fill_fault": (
        "rtl/pec_router.sv",
        "pec_router",
        [LANE_FILL,
         ("lane_pixel[p][e] <= fill ? feed_pixel : lane_pixel[p][e + 1];",
          "lane_pixel[p][e] <= (fill || p == 1) ? feed_pixel : lane_pixel[p][e + 1];")],
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()

    source, module, changes = MUTANTS[arguments.mutant]
    text = pathlib.Path(source).read_text()

    # every change must match exactly once, so an edit of the RTL stops the check
    for old, new in [(f"module {module} ", f"module {module}_mutant ")] + changes:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate: {source}: {old!r} found {count} times, expected once")
        text = text.replace(old, new)

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(f"// {arguments.mutant}: mutant of {source}, written by formal/mutate.py\n" + text)


if __name__ == "__main__":
    main()
