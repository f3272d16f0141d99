import re
import sys

# copies a flat netlist with the named output ports turned into inner wires
source, target, *ports = sys.argv[1:]
text = open(source).read()
header, rest = text.split(";", 1)
for port in ports:
    header = re.sub(rf"\s*\b{re.escape(port)}\b\s*,", "", header)
    header = re.sub(rf",\s*\b{re.escape(port)}\b(\s*\))", r"\1", header)
    rest = re.sub(rf"^(\s*)output(\s+\[[^]]+\])?\s+{re.escape(port)}\s*;", r"\1wire\2 " + port + ";", rest, flags=re.M)
open(target, "w").write(header + ";" + rest)
