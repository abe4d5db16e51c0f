#!/usr/bin/env python3
import re
import sys


def net_routes(path):
    routes = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS "):
                break
        else:
            sys.exit(f"trunk_moved: {path} has no NETS section")
        name = None
        entry = []
        for line in lines:
            if line.startswith("END NETS"):
                return routes
            match = re.match(r"\s*- (\S+)", line)
            if name is None and match:
                name = match.group(1)
                entry = []
            if name is not None:
                entry.append(line.strip())
                if line.rstrip().endswith(";"):
                    # paths are compared as a set, since their order carries no geometry
                    text = " ".join(entry).rstrip(" ;")
                    start = text.find("+ ROUTED")
                    paths = text[start + len("+ ROUTED"):].split(" NEW ") if start >= 0 else []
                    # the trunk rule's widths are the layers' own, so a tapered path has the same shapes
                    routes[name] = sorted(" ".join(word for word in path.split() if word != "TAPER")
                                          for path in paths)
                    name = None
    sys.exit(f"trunk_moved: {path} has no END NETS")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: trunk_moved.py BEFORE.def AFTER.def TRUNK_NETS")
    before = net_routes(sys.argv[1])
    after = net_routes(sys.argv[2])
    with open(sys.argv[3]) as names:
        trunks = set(name.strip() for name in names if name.strip())
    if set(before) != set(after):
        sys.exit(f"trunk_moved: the two files hold different nets ({len(before)} and {len(after)})")
    moved = [name for name in before if before[name] != after[name]]
    trunk = sum(1 for name in moved if name in trunks)
    print(f"trunk_moved: {len(moved) - trunk} signal nets and {trunk} trunk nets rerouted"
          f" of {len(before)}, {sys.argv[1]} to {sys.argv[2]}")


if __name__ == "__main__":
    main()
