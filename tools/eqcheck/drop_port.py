"""Turns an output port of a structural netlist's top into a plain wire."""
import re
import sys

netlist, top, port, out = sys.argv[1:5]
text = open(netlist).read()
start = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\(', text)
if not start:
    sys.exit(f"drop_port: module {top} not found in {netlist}")
close = text.index(');', start.end())
header = text[start.end():close]
names = [name.strip() for name in header.split(',')]
if port not in names:
    sys.exit(f"drop_port: {top} has no port {port}")
header = ',\n    '.join(name for name in names if name != port)
body_end = text.index('endmodule', close)
body = text[close:body_end]
body, count = re.subn(r'\boutput(\s*\[[^]]*\])?\s+' + re.escape(port) + r'\s*;', r'wire\1 ' + port + ';', body)
if count != 1:
    sys.exit(f"drop_port: no single output declaration of {port}")
open(out, 'w').write(text[:start.end()] + header + body + text[body_end:])
