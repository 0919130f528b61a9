# ----------------------------------------------------------------------------
# partial_spef.py: top SPEF with one load cut off a net
# ----------------------------------------------------------------------------
#
# Run as: partial_spef.py TOP.spef OUTPUT.spef PARTITION_PREFIX
# The first net whose pins all lie outside the partitions, and which has a
# load pin at the end of exactly one resistor, loses that pin from its
# connections, capacitances and resistors. Flat timing must then read the
# net's driver as partly annotated and fail.

import re
import sys
from pathlib import Path

source, target, prefix = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
lines = source.read_text().splitlines(keepends=True)

# ============================================================================
# Name map
# ============================================================================

names = {}
in_map = False
for line in lines:
    if line.startswith("*NAME_MAP"):
        in_map = True
        continue
    if in_map:
        match = re.match(r"^(\*\d+)\s+(\S+)", line)
        if match:
            names[match.group(1)] = match.group(2)
        elif line.startswith("*D_NET") or line.startswith("*PORTS"):
            break


def instance(node):
    name = node.split(":")[0]
    return names.get(name, name)


# ============================================================================
# Net to cut
# ============================================================================

starts = [index for index, line in enumerate(lines) if line.startswith("*D_NET")]
chosen = None
for start in starts:
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("*END"))
    section = lines[start:end + 1]
    loads = [line.split()[1] for line in section
             if line.startswith("*I ") and line.split()[2] == "I"]
    pins = [line.split()[1] for line in section if line.startswith(("*I ", "*P "))]
    if len(loads) < 2 or any(instance(pin).startswith(prefix) for pin in pins):
        continue
    for load in loads:
        touching = [line for line in section if re.match(r"^\d+ ", line) and load in line.split()[1:3]]
        if len(touching) == 2:
            chosen = (start, end, load)
            break
    if chosen:
        break

if chosen is None:
    sys.exit("partial_spef: no net outside the partitions with a leaf load")

start, end, load = chosen
kept = [line for index, line in enumerate(lines)
        if not (start <= index <= end and (line.startswith(f"*I {load} ")
                                           or (re.match(r"^\d+ ", line) and load in line.split()[1:3])))]
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("".join(kept))
print(f"partial_spef: {load} ({instance(load)}) cut from {lines[start].split()[1]}")
