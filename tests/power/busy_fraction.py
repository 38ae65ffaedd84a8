"""Busy fractions by pass from the BUSY lines of tests/power/busy_monitor.sv."""

import sys

# bit order of the monitor's active vector, tests/power/busy_bind.sv
SIGNALS = [
    ("capture_read", "read pipeline busy"),
    ("capture_read", "sample valid"),
    ("farrow_interpolator", "samples in flight or queued"),
    ("farrow_interpolator", "pair valid"),
    ("matched_filter", "slot active"),
    ("matched_filter", "symbol valid"),
    ("timing_recovery", "detector stages busy"),
    ("carrier_loop", "stage valid"),
    ("lms_equalizer", "slot steps busy"),
    ("lms_equalizer", "rotated valid"),
    ("symbol_store", "buffer or stream busy"),
    ("symbol_store", "store write"),
    ("lsq_fitter", "state not idle"),
    ("lsq_fitter", "fit data valid"),
    ("symbol buffer", "read or write"),
    ("capture banks", "any bank read"),
    ("pass_sequencer", "busy"),
    ("axil_registers", "AXI valid (core edges)"),
    ("capture banks", "any bank write (core edges)"),
]
PHASES = ["set-up", "pass 1", "pass 2", "pass 3", "pass 4", "drain", "fit", "between"]


def main():
    cycles = {}
    counts = {}
    measurements = None
    for line in open(sys.argv[1]):
        words = line.split()
        if words[:2] == ["BUSY", "measurements"]:
            measurements = int(words[2])
        elif words[:2] == ["BUSY", "phase"]:
            phase = int(words[2])
            cycles[phase] = int(words[4])
            counts[phase] = [int(word) for word in words[6:]]
            if len(counts[phase]) != len(SIGNALS):
                sys.exit(f"error: phase {phase} has {len(counts[phase])} counts, expected {len(SIGNALS)}")
    if measurements is None or sorted(cycles) != list(range(len(PHASES))):
        sys.exit("error: no complete BUSY report in " + sys.argv[1])
    total = sum(cycles.values())
    headers = ["unit", "signal"] + PHASES + ["run"]
    rows = [["sequencer", "core cycles"] + [str(cycles[p]) for p in range(len(PHASES))] + [str(total)]]
    for index, (unit, signal) in enumerate(SIGNALS):
        row = [counts[p][index] / cycles[p] if cycles[p] else 0.0 for p in range(len(PHASES))]
        whole = sum(counts[p][index] for p in range(len(PHASES))) / total
        rows.append([unit, signal] + [f"{value:.3f}" for value in row] + [f"{whole:.3f}"])
    widths = [max(len(header), *(len(row[column]) for row in rows)) for column, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    print(f"measurements {measurements}, core cycles {total}")
    print(rule)
    print("  ".join(f"{header:<{width}}" if column < 2 else f"{header:>{width}}"
                    for column, (header, width) in enumerate(zip(headers, widths))))
    print(rule)
    for row in rows:
        print("  ".join(f"{value:<{width}}" if column < 2 else f"{value:>{width}}"
                        for column, (value, width) in enumerate(zip(row, widths))))
    print(rule)

if __name__ == "__main__":
    main()
