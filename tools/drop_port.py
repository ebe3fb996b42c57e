#!/usr/bin/env python3
"""Turn an output port of a flat netlist into a plain wire: drop_port.py PORT IN.v OUT.v"""

import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
text, listed = re.subn(r"\n\s*%s,\n" % re.escape(port), "\n", text, count=1)
text, declared = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?%s;" % re.escape(port), r"wire \1%s;" % port, text, count=1)
if listed != 1 or declared != 1:
    sys.exit("drop_port.py: port %s not found once in the header and once as an output" % port)
open(target, "w").write(text)
