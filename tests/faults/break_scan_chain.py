"""deliberate test bug: chain 3 of the final netlist skips one register, as a stitching error would

Run from the project root: python3 tests/faults/break_scan_chain.py [NETLIST CHAINS]
"""
import re
import sys

netlist = sys.argv[1] if len(sys.argv) > 1 else 'build/flow/12_eco.v'
chains = sys.argv[2] if len(sys.argv) > 2 else 'build/flow/chains.txt'

# registers of chain 3 in shift order
registers = []
chain = None
for line in open(chains):
    words = line.split()
    if words and words[0] == 'chain':
        chain = words[1]
    elif words and chain == '3':
        registers.append(words[0].replace('\\[', '[').replace('\\]', ']'))
middle = len(registers) // 2
skipped = registers[middle - 1]
register = registers[middle]

# scan input of the middle register from the one ahead of its neighbour
text = open(netlist).read()
pattern = r'(\\%s \s*\(.*?\.SCD\()([^)]*)(\))' % re.escape(register)
found = re.search(pattern, text, re.S)
ahead = re.search(r'\\%s \s*\(.*?\.SCD\(([^)]*)\)' % re.escape(skipped), text, re.S)
if found is None or ahead is None:
    sys.exit('error: no scan input found for %s or %s' % (register, skipped))
text = text[:found.start(2)] + ahead.group(1) + text[found.end(2):]
open(netlist, 'w').write(text)
print('chain 3: %s now takes the scan input of %s, which drops out of the chain' % (register, skipped))
