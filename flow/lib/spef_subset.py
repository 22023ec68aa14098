import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_subset.py SPEF NAMES OUTPUT")
    spef, names_file, output = sys.argv[1:]
    # the database may keep a name's escapes where the extraction has others
    with open(names_file) as names:
        wanted = {plain(line.strip()) for line in names if line.strip()}

    name_map = {}
    found = set()
    kept = 0
    dropped = 0
    section = None
    keep = True
    with open(spef) as source, open(output, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0] == "*NAME_MAP":
                section = "map"
            elif words and words[0] in ("*PORTS", "*D_NET", "*R_NET"):
                section = "nets"
            elif section == "map" and len(words) == 2 and words[0].startswith("*"):
                name_map[words[0]] = plain(words[1])

            if words and words[0] in ("*D_NET", "*R_NET"):
                if len(words) < 2:
                    sys.exit(f"spef_subset: unparsed line: {line.rstrip()}")
                name = name_map.get(words[1], plain(words[1]))
                keep = name in wanted
                if keep:
                    found.add(name)
                    kept += 1
                else:
                    dropped += 1
            if keep:
                target.write(line)
            if words and words[0] == "*END":
                keep = True

    if kept + dropped == 0:
        sys.exit(f"spef_subset: no nets in {spef}")
    print(f"kept {kept} dropped {dropped} missing {len(wanted - found)}")


if __name__ == "__main__":
    main()
