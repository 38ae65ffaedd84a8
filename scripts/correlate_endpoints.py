import argparse
import csv
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}
CHECKS = ("setup", "hold")


def fail(message):
    print(f"correlate: {message}", file=sys.stderr)
    sys.exit(1)


# the flow's table, written by flow/endpoints.tcl
def read_flow(path):
    slacks = {}
    with open(path) as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0] != ["corner", "check", "endpoint", "slack_ns"]:
        fail(f"{path} has no header line")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4 or row[1] not in CHECKS:
            fail(f"{path} line {number} is not a corner, check, endpoint and slack")
        try:
            slacks[(row[0], row[1], row[2])] = float(row[3])
        except ValueError:
            fail(f"{path} line {number} has no slack")
    return slacks


# the sign-off's endpoint slacks, one file a mode and corner
# Its rows read 'slack', max or min, the check, a flag, the slack in ns, the endpoint and the startpoint.
# Only register setup and hold rows are taken, the worst row of each endpoint.
def read_signoff(path, corner):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7 or fields[2] not in CHECKS:
                continue
            try:
                value = float(fields[4])
            except ValueError:
                fail(f"{path} line {number} has no slack")
            key = (corner, fields[2], fields[5])
            slacks[key] = min(value, slacks.get(key, value))
    if not slacks:
        fail(f"{path} has no setup or hold rows")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="the last ECO stage's endpoint table")
    parser.add_argument("--signoff", required=True, help="the sign-off run's timing/func folder")
    parser.add_argument("--count", type=int, default=50)
    parser.add_argument("--gap", type=float, default=0.020, help="gaps listed above this size")
    parser.add_argument("--setup-limit", type=float, default=0.025, help="the ECO stages' setup guard band")
    parser.add_argument("--hold-limit", type=float, default=0.050, help="the ECO stages' hold margin")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    flow = read_flow(arguments.flow)
    lines = []
    worst_gap = {}
    limits = {"setup": arguments.setup_limit, "hold": arguments.hold_limit}
    for corner in ("slow", "fast"):
        table = Path(arguments.signoff) / CORNERS[corner] / "sta.tsv"
        if not table.is_file():
            fail(f"no sign-off table {table}")
        signoff = read_signoff(table, corner)
        for check in CHECKS:
            flow_side = {key: value for key, value in flow.items() if key[:2] == (corner, check)}
            signoff_side = {key: value for key, value in signoff.items() if key[:2] == (corner, check)}
            if not flow_side:
                fail(f"the flow's table has no {check} rows at the {corner} corner")
            worst = sorted(signoff_side, key=signoff_side.get)[: arguments.count]
            worst += [key for key in sorted(flow_side, key=flow_side.get)[: arguments.count] if key not in worst]

            # gap as flow less sign-off: above zero the flow saw more slack than the sign-off
            compared = 0
            gaps = []
            for key in worst:
                if key not in flow_side or key not in signoff_side:
                    continue
                compared += 1
                gaps.append((flow_side[key] - signoff_side[key], key))
            if compared < min(arguments.count, len(flow_side)) // 2:
                fail(f"only {compared} of the worst {check} endpoints at the {corner} corner are in both tables")
            gaps.sort(reverse=True)
            largest = gaps[0][0]
            worst_gap[(corner, check)] = largest
            over = [item for item in gaps if abs(item[0]) > arguments.gap]
            lines.append(f"{corner} {check}: {compared} endpoints compared, largest gap {largest:+.3f} ns, "
                         f"{len(over)} over {arguments.gap:.3f} ns")
            lines.append(f"  worst sign-off slack {min(signoff_side.values()):+.3f} ns, "
                         f"worst flow slack {min(flow_side.values()):+.3f} ns")
            for gap, key in over:
                lines.append(f"  {gap:+.3f} ns  flow {flow_side[key]:+.3f}  sign-off {signoff_side[key]:+.3f}  {key[2]}")

    # the flow may not see more slack than the sign-off by more than its guard band
    failed = [(corner, check) for (corner, check), gap in worst_gap.items() if gap > limits[check]]
    for corner, check in failed:
        lines.append(f"FAIL: {corner} {check}: the flow saw {worst_gap[(corner, check)]:+.3f} ns more than the "
                     f"sign-off, beyond its {limits[check]:.3f} ns band")
    if not failed:
        lines.append("pass: every gap within the setup guard band and the hold margin")
    text = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(text)
    print(text, end="")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
