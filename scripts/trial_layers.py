import argparse
import sys

# the masks that a metal-only ECO changed against the layers that its routed nets use
parser = argparse.ArgumentParser(description="Checks that an ECO changed only the masks of its own nets' layers.")
parser.add_argument("--masks", required=True, help="report of scripts/compare_masks.py")
parser.add_argument("--nets", required=True, help="the trial stage's list of routed nets and their layers")
arguments = parser.parse_args()

# changed masks
changed = None
with open(arguments.masks) as stream:
    for line in stream:
        if line.startswith("masks changed:"):
            names = line.split(":", 1)[1].split()
            changed = [] if names == ["none"] else names
if changed is None:
    sys.exit(f"FAIL: {arguments.masks} has no line of changed masks")

# layers of the patch's nets
used = set()
nets = 0
with open(arguments.nets) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        nets += 1
        used.update(words[1:])
if nets == 0:
    sys.exit(f"FAIL: {arguments.nets} lists no routed net")

outside = [name for name in changed if name not in used]
print(f"patch nets {nets}, their layers {' '.join(sorted(used))}")
print(f"masks changed {' '.join(changed) if changed else 'none'}")
if outside:
    print(f"FAIL: masks changed outside the patch's layers: {' '.join(outside)}")
    sys.exit(1)
print("pass: every changed mask is a layer of the patch's nets")
