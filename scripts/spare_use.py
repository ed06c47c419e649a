"""Spare cells of a layout counted by cluster as used (output driving a load) or left (every
input on its cluster's tie net and no output connected)."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True, help="spare_cells.txt of the layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--expect-used", type=int, required=True)
    args = parser.parse_args()

    spares = {}
    for line in open(args.spares):
        fields = line.split()
        if fields and not line.startswith("#"):
            spares[fields[0]] = (fields[1], int(fields[2]))
    if not spares:
        sys.exit("spare_use: no spare cells listed")

    text = open(args.def_path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    pins = {name: [] for name in spares}
    for match in re.finditer(r"\n    - (\S+) (.*?);(?=\n)", text[start:end], re.S):
        net = match.group(1)
        ends = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
        for instance, pin in ends:
            if instance in pins:
                others = [item for item in ends if item[0] != instance]
                pins[instance].append((pin, net, others))

    faults = 0
    table = {}
    for name, (master, cluster) in sorted(spares.items()):
        if not re.search(r"- " + re.escape(name) + r" " + re.escape(master) + r" ", text):
            print(f"spare_use: {name} is not a {master} in the layout")
            faults += 1
            continue
        outputs = [(pin, net, others) for pin, net, others in pins[name] if pin in ("Y", "QN")]
        inputs = [(pin, net, others) for pin, net, others in pins[name] if pin not in ("Y", "QN", "CLK")]
        tied = all(re.fullmatch(rf"spare_{cluster}_(low|high)", net) for pin, net, others in inputs)
        if outputs and all(others for pin, net, others in outputs):
            state = "used"
        elif not outputs and tied:
            state = "left"
        else:
            print(f"spare_use: {name} is neither used nor left as placed: {pins[name]}")
            faults += 1
            continue
        table.setdefault(cluster, {"used": [], "left": []})[state].append(name)

    used = 0
    print("cluster used left used_cells")
    for cluster in sorted(table):
        row = table[cluster]
        used += len(row["used"])
        print(f"{cluster} {len(row['used'])} {len(row['left'])} {' '.join(row['used']) or '-'}")
    print(f"spare_use: {used} of {len(spares)} spare cells used, {len(spares) - used - faults} left")
    if faults or used != args.expect_used:
        sys.exit(f"spare_use: {faults} faults, {used} used where {args.expect_used} are planned")


if __name__ == "__main__":
    main()
