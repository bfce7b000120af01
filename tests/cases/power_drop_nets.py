"""Copy of a value dump without every other signal, so that the power report finds pins with no
activity of their own. Usage: power_drop_nets.py DUMP COPY"""

import sys


def signal_id(line):
    if line[0] in "bBrR":
        words = line.split()
        return words[1] if len(words) > 1 else None
    if line[0] in "01xXzZ":
        return line[1:].strip()
    return None


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as dump:
        lines = dump.readlines()

    # Declarations
    declared = 0
    dropped_ids = set()
    kept_ids = set()
    body = len(lines)
    header = []
    for number, line in enumerate(lines):
        if line.startswith("$var"):
            declared += 1
            words = line.split()
            if declared % 2 == 0:
                dropped_ids.add(words[3])
                continue
            kept_ids.add(words[3])
        header.append(line)
        if line.startswith("$enddefinitions"):
            body = number + 1
            break

    # A signal that shares its id with a kept one stays
    dropped_ids -= kept_ids
    if not dropped_ids or body == len(lines):
        sys.exit(f"{source}: no signal to drop, or no end of the declarations")

    with open(target, "w") as copy:
        copy.writelines(header)
        for line in lines[body:]:
            if line.strip() and signal_id(line) in dropped_ids:
                continue
            copy.write(line)
    print(f"dropped {len(dropped_ids)} of {declared} signals")


if __name__ == "__main__":
    main()
