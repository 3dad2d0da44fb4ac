"""Setup slack of the flow against the sign-off's on the sign-off's worst endpoints of one mode and corner.

The flow's report (flow/endpoint_slack.tcl) lists "endpoint SLACK PIN"; the sign-off's sta.tsv lists
"slack max setup ... SLACK ENDPOINT STARTPOINT". An endpoint of the sign-off's worst that the flow's report lacks
fails, since the flow's list must reach at least as far."""

import argparse
import statistics
import sys


def read_flow(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["endpoint"] and len(words) == 3:
                slacks[words[2].replace("\\", "")] = float(words[1])
            elif words[:2] != ["setup", "worst"]:
                raise ValueError(f"{path}: unread line {line.strip()[:80]!r}")
    return slacks


def read_signoff(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup":
                endpoint = fields[5].replace("\\", "")
                slacks[endpoint] = min(float(fields[4]), slacks.get(endpoint, float("inf")))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True, help="sta.tsv of the sign-off run, one mode and corner")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--list", type=int, default=10, help="rows to print, worst first")
    args = parser.parse_args()
    try:
        flow = read_flow(args.flow)
        signoff = read_signoff(args.signoff)
    except (OSError, ValueError, IndexError) as error:
        print(f"CORRELATION FAIL {error}")
        return 1
    worst = sorted(signoff.items(), key=lambda item: item[1])[:args.count]
    if len(worst) < args.count:
        print(f"CORRELATION FAIL the sign-off lists {len(worst)} setup endpoints, fewer than {args.count}")
        return 1
    missing = [name for name, _ in worst if name not in flow]
    if missing:
        print(f"CORRELATION FAIL {len(missing)} of the sign-off's worst {args.count} endpoints are not in the flow's "
              f"report, the first {missing[0]}")
        return 1
    differences = [signoff_slack - flow[name] for name, signoff_slack in worst]
    print(f"{'endpoint':70} {'flow':>8} {'sign-off':>8} {'diff':>7}")
    for name, signoff_slack in worst[:args.list]:
        print(f"{name[:70]:70} {flow[name]:8.3f} {signoff_slack:8.3f} {signoff_slack - flow[name]:7.3f}")
    print(f"worst {args.count} sign-off endpoints: sign-off minus flow slack, mean {statistics.mean(differences):.3f} ns, "
          f"least {min(differences):.3f} ns, most {max(differences):.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
