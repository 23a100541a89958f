import sys

# Copies a SPEF with only the listed nets (keep) or without them (drop).
mode, source, names, target = sys.argv[1:5]
with open(names) as stream:
    listed = {name.replace("\\", "") for name in stream.read().split()}
ids = set()
with open(source) as stream, open(target, "w") as out:
    section = None
    keep = True
    for line in stream:
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            section = "nets"
            name = line.split()[1]
            keep = (name in ids or name.replace("\\", "") in listed) == (mode == "keep")
        elif section == "map" and line.startswith("*"):
            fields = line.split()
            if len(fields) == 2 and fields[1].replace("\\", "") in listed:
                ids.add(fields[0])
        if section != "nets" or keep:
            out.write(line)
