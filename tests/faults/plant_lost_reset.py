#!/usr/bin/env python3
# Netlist with the interrupt register's reset lost

import os
import re
import sys

source = sys.argv[1] if len(sys.argv) > 1 else "build/allanite_dsc/synth.v"
output = sys.argv[2] if len(sys.argv) > 2 else "build/faults/synth_lost_reset.v"

with open(source) as netlist:
    text = netlist.read()

# Feed the reg_irq flop from its own output, so it holds its power-up X
pattern = re.compile(r"(DFFHQNx\d_ASAP7_75t_\w+\s+\\u_reg_port\.(?:u_cfg\.)?reg_irq\S*\s*\(\s*\.CLK\([^)]*\),\s*\.D\()([^)]*)(\),\s*\.QN\()([^)]*)(\))")
match = pattern.search(text)
if not match:
    print(f"fault: no reg_irq flop in {source}")
    sys.exit(1)
text = text[:match.start()] + match.group(1) + match.group(4) + match.group(3) + match.group(4) + match.group(5) + text[match.end():]

os.makedirs(os.path.dirname(output), exist_ok=True)
with open(output, "w") as netlist:
    netlist.write(text)
print(f"fault: reg_irq flop now loads its own QN ({match.group(4)}) in {output}")
