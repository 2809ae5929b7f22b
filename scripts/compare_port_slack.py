# -----------------------------------------------------------------------------
# compare_port_slack.py : port slack, block SDC against delivered SDC
# -----------------------------------------------------------------------------
import sys
from pathlib import Path


def read_table(path):
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "setup", "hold"]:
        sys.exit(f"{path}: no port table")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"{path}: unreadable line: {line}")
        rows[fields[0]] = {"setup": fields[1], "hold": fields[2]}
    return rows


folder = Path(sys.argv[1])
print(f"{'corner':<7}{'check':<7}{'ports':>6}{'untimed':>9}{'mismatched':>12}{'largest difference':>22}  port")
for corner, check in (("ss", "setup"), ("ff", "hold")):
    block = read_table(folder / f"{corner}_block.tsv")
    delivered = read_table(folder / f"{corner}_delivered.tsv")
    if block.keys() != delivered.keys():
        sys.exit(f"{corner}: the two tables list different ports")
    untimed = 0
    mismatched = 0
    worst = (0.0, "-")
    for port in sorted(block):
        own = block[port][check]
        other = delivered[port][check]
        if own == "untimed" and other == "untimed":
            untimed += 1
        elif "untimed" in (own, other):
            mismatched += 1
        else:
            difference = float(other) - float(own)
            if abs(difference) > abs(worst[0]):
                worst = (difference, port)
    print(f"{corner:<7}{check:<7}{len(block):>6}{untimed:>9}{mismatched:>12}{worst[0]:>+19.2f} ps  {worst[1]}")
