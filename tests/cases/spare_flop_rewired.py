"""Bad input of the grade's equivalence step: a copy of a placed netlist in which the first spare
flop's output also drives the A input of the first two-input NAND.

python3 tests/cases/spare_flop_rewired.py PLACED.v OUT.v"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
spare = re.search(r"\n\s*sg13g2_sdfrbp\w*\s+(spare_\w+)\s*\((.*?)\);", text, re.S)
if not spare:
    sys.exit(f"{source}: no spare flop")
output = re.search(r"\.Q\(\s*([^)\s]*)\s*\)", spare.group(2)).group(1)
nand = re.search(r"\n\s*sg13g2_nand2_1\s+(_\w+_)\s*\(\.Y\([^)]*\),\s*\.A\(([^)]*)\)", text)
if not nand:
    sys.exit(f"{source}: no two-input NAND")
text = text[:nand.start(2)] + output + text[nand.end(2):]
open(target, "w").write(text)
print(f"{nand.group(1)} input A now takes {spare.group(1)}'s output {output}")
