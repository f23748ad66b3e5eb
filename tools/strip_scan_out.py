"""Copies a netlist without the scan_out port, for the equivalence check."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# port list, declaration and the connections of the port's bits
text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1)
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"^\s*output\s*\[7:0\]\s*scan_out\s*;\n", "", text, flags=re.M)
text = re.sub(r"\.(\w+)\(scan_out\[\d+\]\)", r".\1()", text)
if re.search(r"\bscan_out\b", text):
    sys.exit("scan_out is still named in " + source)
open(target, "w").write(text)
