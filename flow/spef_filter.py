"""Copy a SPEF without the nets named in a list (one name a line).

Written for the ECO's hold sessions: the nets that the repair changed are
left out, so that the timer estimates them from placement instead of reading
stale wires. Names are compared without SPEF escapes.
"""
import sys


def unescape(name):
    return name.replace("\\", "")


def main(spef_in, names_path, spef_out):
    with open(names_path) as handle:
        drop = {unescape(line.strip()) for line in handle if line.strip()}
    index = {}
    kept = dropped = 0
    in_map = False
    skipping = False
    with open(spef_in) as source, open(spef_out, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    index[parts[0]] = unescape(parts[1])
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                token = line.split()[1]
                name = index.get(token, unescape(token))
                skipping = name in drop
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False
    missing = len(drop) - dropped
    print(f"spef_filter: {kept} nets kept, {dropped} left out, {missing} listed nets not in the SPEF")
    if kept == 0:
        sys.exit("spef_filter: no net kept")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: spef_filter.py SPEF_IN NAMES SPEF_OUT")
    main(*sys.argv[1:])
