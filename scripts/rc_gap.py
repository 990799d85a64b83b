import argparse
import os
import sys

NAME = "rc_gap"
TAGS = ("extracted", "global_routing_platform", "global_routing_flow", "placement_platform", "placement_flow")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the endpoint files (rc_timing.tcl)")
    parser.add_argument("--hold-margin", type=float, required=True, help="ps")
    return parser.parse_args()


# worst slack per endpoint, corner and check
def read_endpoints(path):
    if not os.path.isfile(path):
        sys.exit(f"{NAME}: FAIL, cannot read {path}")
    slacks = {}
    with open(path) as file:
        for line in file:
            corner, check, pin, slack = line.split()
            key = (corner, check)
            slacks.setdefault(key, {})
            slacks[key][pin] = min(float(slack), slacks[key].get(pin, float("inf")))
    return slacks


# mean slack difference from the extraction over the endpoints that the
# extraction puts within 30 ps of a miss
def shift(slacks, reference):
    pins = [pin for pin, slack in reference.items() if slack < 30 and pin in slacks]
    if not pins:
        return "none"
    return f"{sum(slacks[pin] - reference[pin] for pin in pins) / len(pins):+.1f}"


def main():
    args = parse_args()
    runs = {tag: read_endpoints(os.path.join(args.dir, f"endpoints_{tag}.txt")) for tag in TAGS}
    setup_reference = runs["extracted"].get(("slow", "setup"), {})
    hold_reference = runs["extracted"][("fast", "hold")]
    below = {pin for pin, slack in hold_reference.items() if slack < args.hold_margin}
    print(f"{'parasitics':24} {'SS WNS':>7} {'SS TNS':>7} {'shift':>6} {'FF hold WNS':>12} {'shift':>6} "
          f"{'< margin':>9} {'missed':>7} {'by 5 ps':>8} {'invented':>9} {'by 5 ps':>8}")
    for tag in TAGS:
        setup = runs[tag].get(("slow", "setup"), {})
        hold = runs[tag].get(("fast", "hold"), {})
        flagged = {pin for pin, slack in hold.items() if slack < args.hold_margin}
        missed = below - flagged
        invented = flagged - below
        far_missed = [pin for pin in missed if hold.get(pin, 50.0) - hold_reference[pin] > 5]
        far_invented = [pin for pin in invented if hold_reference.get(pin, 50.0) - hold[pin] > 5]
        worst_setup = f"{min(setup.values()):.1f}" if setup else ">50"
        worst_hold = f"{min(hold.values()):.1f}" if hold else ">50"
        total = sum(min(slack, 0.0) for slack in setup.values())
        print(f"{tag:24} {worst_setup:>7} {total:>7.1f} {shift(setup, setup_reference):>6} {worst_hold:>12} "
              f"{shift(hold, hold_reference):>6} {len(flagged):>9} {len(missed):>7} {len(far_missed):>8} "
              f"{len(invented):>9} {len(far_invented):>8}")


if __name__ == "__main__":
    main()
