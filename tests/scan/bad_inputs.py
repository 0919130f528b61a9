# ----------------------------------------------------------------------------
# bad_inputs.py: broken netlist and chain order for the self-test
# ----------------------------------------------------------------------------
#
# Run as: bad_inputs.py NETLIST.v CHAINS.csv OUTPUT_FOLDER
# Chain 1 loses one flop in the netlist (its successor's SI takes the
# flop's own SI net), and chain 2 has two neighbouring flops swapped in the
# chain order. Chains 0 and 3 are left alone.

import re
import sys
from pathlib import Path

netlist_path, chains_path, folder = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
folder.mkdir(parents=True, exist_ok=True)

lines = chains_path.read_text().splitlines(keepends=True)
rows = [line.rstrip("\n").split(",") for line in lines]
header = next(row for row in rows if row[0] == "chain")
column = {name: index for index, name in enumerate(header)}


def members(chain):
    return [index for index, row in enumerate(rows)
            if row[0] == str(chain) and row is not header]


# ============================================================================
# Cut link in chain 1
# ============================================================================

chain_one = members(1)
middle = len(chain_one) // 2
bypassed = rows[chain_one[middle]][column["flop"]].replace("\\", "")
successor = rows[chain_one[middle + 1]][column["flop"]].replace("\\", "")
text = netlist_path.read_text()


def instance_span(name):
    start = text.find(f"\\{name} ")
    if start < 0:
        sys.exit(f"bad_inputs: instance {name} not in {netlist_path}")
    return start, text.index(");", start) + 2


start, end = instance_span(bypassed)
bypassed_si = re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1)
start, end = instance_span(successor)
body = re.sub(r"\.SI\(([^()]*)\)", lambda match: f".SI({bypassed_si})", text[start:end], count=1)
text = text[:start] + body + text[end:]
(folder / netlist_path.name).write_text(text)
print(f"bad_inputs: chain 1 skips {bypassed}, so it is one flop short")

# ============================================================================
# Swapped flops in chain 2
# ============================================================================

chain_two = members(2)
middle = len(chain_two) // 2
first, second = chain_two[middle], chain_two[middle + 1]
flop = column["flop"]
rows[first][flop], rows[second][flop] = rows[second][flop], rows[first][flop]
with open(folder / chains_path.name, "w") as handle:
    for line, row in zip(lines, rows):
        handle.write(line if line.startswith("#") else ",".join(row) + "\n")
print(f"bad_inputs: chain 2 order swaps {rows[first][flop]} and {rows[second][flop]}")
