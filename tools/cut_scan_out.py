"""Copy a netlist without its scan_out port, for the equivalence check against a reference that has none."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header_end = text.index(";")
header = re.sub(r",\s*scan_out\b", "", text[:header_end], count=1)
body = re.sub(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text[header_end:], count=1)
if header == text[:header_end] or body == text[header_end:]:
    sys.exit(f"cut_scan_out: no scan_out port in {source}")
open(target, "w").write(header + body)
