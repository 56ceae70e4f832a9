"""Digest of a routed layout, one sorted line per object, and its comparison with a committed digest.

    python3 flow/layout_digest.py write DEF SOURCE     prints the digest of DEF, its first line naming SOURCE
    python3 flow/layout_digest.py compare DIGEST DEF   passes only if DEF has exactly the objects of DIGEST

Each net stands in the digest as a hash of its connections and wires, so that a moved via names its net.
"""
import gzip
import hashlib
import re
import sys

# Key fields of each kind of line; the rest of the line is the object's value
KEY_FIELDS = {"design": 1, "units": 1, "die": 1, "pin": 3, "special": 3}
KINDS = ["design", "units", "die", "row", "via", "pin", "inst", "net", "special"]
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
POINT = re.compile(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def statements(handle, header):
    """The statements of the DEF section that HEADER opens, each joined onto one line."""
    section, count = header.split()[:2]
    found = []
    text = []
    for line in handle:
        if line.startswith(f"END {section}"):
            break
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            found.append(" ".join(text)[:-1].strip())
            text = []
    else:
        raise SystemExit(f"FAIL layout digest: the DEF ends inside its {section} section")
    if text or len(found) != int(count) or any(not statement.startswith("- ") for statement in found):
        raise SystemExit(f"FAIL layout digest: {section} announces {count} statements, {len(found)} were read")
    return found


def short_hash(parts):
    return hashlib.sha256("\n".join(parts).encode()).hexdigest()[:16]


def routing(text):
    """Segments of a routed net, each with its wiring status, in a set order."""
    segments = []
    status = None
    for part in re.split(r"\s+(?=\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s|NEW\s)", " " + text):
        part = part.strip()
        match = re.match(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\s+(.*)", part)
        if match:
            status, part = match.group(1), match.group(2)
        elif part.startswith("NEW "):
            part = part[4:]
        else:
            continue
        if status is None:
            raise SystemExit(f"FAIL layout digest: a wire without a wiring status in '{text[:80]}'")
        segments.append(f"{status} {part.strip()}")
    return sorted(segments)


def component(text):
    fields = text.split()
    name, master = fields[1], fields[2]
    match = PLACEMENT.search(text)
    if match:
        status, x, y, orient = match.groups()
        return f"inst {name} {master} {status} {x} {y} {orient}"
    if "+ UNPLACED" in text:
        return f"inst {name} {master} UNPLACED"
    raise SystemExit(f"FAIL layout digest: component {name} has no placement that this script reads")


def pin(text):
    """Lines of one pin, a line per shape: layer, box as placed, and the placement of its port."""
    name = text.split()[1]
    lines = []
    for number, port in enumerate(re.split(r"\+ PORT\b", text)[1:] or [text]):
        match = PLACEMENT.search(port)
        if not match:
            raise SystemExit(f"FAIL layout digest: pin {name} has a port without a placement")
        status, x, y, orient = match.groups()
        if orient != "N":
            raise SystemExit(f"FAIL layout digest: pin {name} has orientation {orient}, only N is read")
        shapes = re.findall(r"\+ LAYER (\S+) (?:\+ \S+ \S+ )?" + POINT.pattern, port)
        if not shapes:
            raise SystemExit(f"FAIL layout digest: pin {name} has a port without a shape")
        for layer, *box in shapes:
            x1, y1, x2, y2 = (int(value) for value in box)
            lines.append((layer, int(x) + x1, int(y) + y1, int(x) + x2, int(y) + y2, status, x, y, orient))
    return [f"pin {name} {index} " + " ".join(str(value) for value in line) for index, line in enumerate(lines)]


def net(text):
    head, _, rest = text.partition(" + ")
    name = head.split()[1]
    connections = sorted(" ".join(pair) for pair in re.findall(r"\( (\S+) (\S+) \)", head))
    rest = "+ " + rest if rest else ""
    properties = re.split(r"\s+(?=\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s)", rest, maxsplit=1)[0]
    segments = routing(rest)
    vias = sum(1 for segment in segments if not segment.endswith(")"))
    return (f"net {name} pins {len(connections)} segments {len(segments)} vias {vias} "
            f"hash {short_hash([properties] + connections + segments)}")


def special_net(text):
    """Lines of one supply net, a line per layer, so that a difference names the layer."""
    name = text.split()[1]
    by_layer = {}
    for segment in routing("+ " + text.partition(" + ")[2]):
        layer = segment.split()[1]
        by_layer.setdefault(layer, []).append(segment)
    return [f"special {name} {layer} shapes {len(segments)} hash {short_hash(segments)}"
            for layer, segments in sorted(by_layer.items())]


def digest(path):
    lines = []
    seen = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN":
                lines.append(f"design {words[1]}")
            elif keyword == "UNITS":
                lines.append(f"units {words[3]}")
            elif keyword == "DIEAREA":
                lines.append("die " + " ".join(re.findall(r"-?\d+", line)))
            elif keyword == "ROW":
                lines.append("row " + " ".join(word for word in words[1:] if word not in {"DO", "BY", "STEP", ";"}))
            elif keyword == "VIAS":
                lines += [f"via {text.split()[1]} " + " ".join(text.split()[2:])
                          for text in statements(handle, line)]
            elif keyword == "COMPONENTS":
                lines += [component(text) for text in statements(handle, line)]
            elif keyword == "PINS":
                for text in statements(handle, line):
                    lines += pin(text)
            elif keyword == "SPECIALNETS":
                for text in statements(handle, line):
                    lines += special_net(text)
            elif keyword == "NETS":
                lines += [net(text) for text in statements(handle, line)]
            else:
                continue
            seen.add(keyword)
    missing = {"DESIGN", "DIEAREA", "ROW", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"} - seen
    if missing:
        raise SystemExit(f"FAIL layout digest: {path} has no {', '.join(sorted(missing))}")
    return objects(lines, path)


def key(line):
    fields = line.split()
    return " ".join(fields[:KEY_FIELDS.get(fields[0], 2)])


def objects(lines, path):
    """Key -> line, failing on a key given twice."""
    table = {}
    for line in lines:
        name = key(line)
        if name in table:
            raise SystemExit(f"FAIL layout digest: {name} appears twice in {path}")
        table[name] = line
    return table


def order(name):
    kind, *rest = name.split()
    return (KINDS.index(kind) if kind in KINDS else len(KINDS), [int(word) if word.isdigit() else word for word in rest])


def body(table):
    return [table[name] for name in sorted(table, key=order)]


def sha256(lines):
    return hashlib.sha256(("\n".join(lines) + "\n").encode()).hexdigest()


def read_digest(path):
    lines = []
    stated = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            if line.startswith("sha256 "):
                stated = line.split()[1]
                continue
            lines.append(line)
    if not lines:
        raise SystemExit(f"FAIL layout digest: {path} holds no object")
    if stated != sha256(lines):
        raise SystemExit(f"FAIL layout digest: the sha256 line of {path} does not match its lines")
    return objects(lines, path)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "write":
        lines = body(digest(sys.argv[2]))
        with open(sys.argv[2], "rb") as handle:
            whole = hashlib.sha256(handle.read()).hexdigest()
        print(f"# Generated by flow/layout_digest.py from {sys.argv[3]} ({sys.argv[2]}), {len(lines)} objects")
        print(f"# DEF sha256 {whole}")
        print("\n".join(lines))
        print(f"sha256 {sha256(lines)}")
        return 0
    if len(sys.argv) == 4 and sys.argv[1] == "compare":
        expected, found = read_digest(sys.argv[2]), digest(sys.argv[3])
        names = sorted(set(expected) | set(found), key=order)
        differ = [name for name in names if expected.get(name) != found.get(name)]
        for name in differ[:10]:
            print(f"  {name}: '{expected.get(name, 'none')}' in the digest, '{found.get(name, 'none')}' in the layout")
        if differ:
            first = ", ".join(differ[:3])
            print(f"FAIL layout digest: {len(differ)} of {len(names)} objects of {sys.argv[3]} differ from "
                  f"{sys.argv[2]}, first {first}")
            return 1
        print(f"PASS layout digest: {sys.argv[3]} matches {sys.argv[2]} in all {len(names)} objects "
              f"(sha256 {sha256(body(found))[:16]})")
        return 0
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main())
