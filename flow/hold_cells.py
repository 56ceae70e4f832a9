"""Hold cells of a routed layout, by what they delay: SRAM inputs, scan links and other data.

    python3 flow/hold_cells.py DEF

A hold cell is an instance whose name begins with 'hold', as repair names them. Each chain of them is
followed to the pins it ends on: an SRAM pin, a scan flop's SI, or anything else.
"""
import re
import sys
from collections import Counter, defaultdict


def read_def(path):
    masters, drives, loads = {}, {}, defaultdict(list)
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                fields = text.split()
                if len(fields) >= 3 and fields[0] == "-":
                    masters[fields[1]] = fields[2]
            else:
                name = text.split()[1]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0]):
                    if inst == "PIN":
                        continue
                    if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                        drives[inst] = name
                    else:
                        loads[name].append((inst, pin))
    return masters, drives, loads


def classify(inst, masters, drives, loads, seen):
    kinds = set()
    for load, pin in loads.get(drives.get(inst, ""), []):
        if load in seen:
            continue
        seen.add(load)
        if load.startswith("hold"):
            kinds |= classify(load, masters, drives, loads, seen)
        elif masters.get(load, "").startswith("fakeram"):
            kinds.add("SRAM inputs")
        elif pin == "SI":
            kinds.add("scan links")
        else:
            kinds.add("other data")
    return kinds


def main():
    masters, drives, loads = read_def(sys.argv[1])
    counts = Counter()
    holds = [inst for inst in masters if inst.startswith("hold")]
    for inst in holds:
        kinds = classify(inst, masters, drives, loads, set())
        counts[" and ".join(sorted(kinds)) or "no load"] += 1
    print(f"hold cells: {len(holds)}")
    for kind, count in counts.most_common():
        print(f"  {kind}: {count}")


main()
