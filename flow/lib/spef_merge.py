import re
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6,
         "NS": 1e-9, "PS": 1e-12, "HENRY": 1.0, "MH": 1e-3, "UH": 1e-6}
REFERENCE = re.compile(r"\*(\d+)")


def plain(name):
    return name.replace("\\", "")


def fail(message):
    sys.exit(f"spef_merge: {message}")


def unit(words):
    if len(words) != 3 or words[2].upper() not in UNITS:
        fail(f"unparsed unit: {' '.join(words)}")
    return float(words[1]) * UNITS[words[2].upper()]


def header_units(path):
    units = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if words and words[0] in ("*C_UNIT", "*R_UNIT"):
                units[words[0]] = unit(words)
            if words and words[0] in ("*NAME_MAP", "*PORTS", "*D_NET"):
                break
    if len(units) != 2:
        fail(f"no capacitance or resistance unit in {path}")
    return units


def scaled(words, factor):
    return " ".join(words[:-1] + [f"{float(words[-1]) * factor:.6g}"])


def copy_extracted(path, wanted, cap_scale, res_scale, target):
    name_map = {}
    found = set()
    section = None
    keep = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("*NAME_MAP", "*PORTS"):
                section = key
                continue
            if section == "*NAME_MAP" and len(words) == 2 and REFERENCE.fullmatch(key):
                name_map[key[1:]] = words[1]
                continue
            if key == "*D_NET":
                if len(words) != 3:
                    fail(f"unparsed line: {line.rstrip()}")
                section = "conn"
                line = REFERENCE.sub(lambda match: name_map.get(match.group(1), match.group(0)), line)
                words = line.split()
                keep = plain(words[1]) in wanted
                if keep:
                    found.add(plain(words[1]))
                    target.write(scaled(words, cap_scale) + "\n")
                continue
            if section not in ("conn", "cap", "res"):
                continue
            if key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            if not keep:
                continue
            line = REFERENCE.sub(lambda match: name_map.get(match.group(1), match.group(0)), line)
            words = line.split()
            if key[0] != "*" and section == "cap":
                target.write(scaled(words, cap_scale) + "\n")
            elif key[0] != "*" and section == "res":
                target.write(scaled(words, res_scale) + "\n")
            else:
                target.write(" ".join(words) + "\n")
            if key == "*END":
                target.write("\n")
                keep = False
    return found


def copy_estimated(path, found, target):
    extracted = 0
    estimated = 0
    keep = True
    in_nets = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if words and words[0] == "*D_NET":
                if len(words) != 3:
                    fail(f"unparsed line: {line.rstrip()}")
                in_nets = True
                keep = plain(words[1]) not in found
                if keep:
                    estimated += 1
                else:
                    extracted += 1
            if in_nets and keep:
                target.write(line)
            if words and words[0] == "*END":
                keep = True
    return extracted, estimated


def header(path, target):
    with open(path) as source:
        for line in source:
            if line.startswith("*D_NET"):
                return
            target.write(line)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: spef_merge.py EXTRACTED NAMES ESTIMATED OUTPUT")
    extracted_path, names_path, estimated_path, output = sys.argv[1:]
    # the database may keep a name's escapes where the parasitics have others
    with open(names_path) as names:
        wanted = {plain(line.strip()) for line in names if line.strip()}
    extracted_units = header_units(extracted_path)
    estimated_units = header_units(estimated_path)
    cap_scale = extracted_units["*C_UNIT"] / estimated_units["*C_UNIT"]
    res_scale = extracted_units["*R_UNIT"] / estimated_units["*R_UNIT"]

    with open(output, "w") as target:
        header(estimated_path, target)
        found = copy_extracted(extracted_path, wanted, cap_scale, res_scale, target)
        extracted, estimated = copy_estimated(estimated_path, found, target)
    if extracted + estimated == 0:
        fail(f"no nets in {estimated_path}")
    if extracted != len(found):
        fail(f"{len(found) - extracted} extracted nets are not in {estimated_path}")
    print(f"extracted {extracted} estimated {estimated} missing {len(wanted - found)}")


if __name__ == "__main__":
    main()
