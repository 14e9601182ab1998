#!/usr/bin/env python3
"""Writes faulty copies of the functional constraints, which the placed-design check must refuse.

The copies are generated into the given folder on every run and are not committed.
"""
import os
import re
import sys

sdc, out = sys.argv[1:3]
text = open(sdc).read()
os.makedirs(out, exist_ok=True)
faults = {
    # the east outputs lose their budget, so they are unconstrained endpoints
    'unconstrained_output': re.sub(r'^set_output_delay .*\$east_out\n', '', text, flags=re.M),
    # a port name that the design does not have
    'unknown_port': text.replace('get_ports {fb_req fb_addr[*]}', 'get_ports {fb_request fb_addr[*]}'),
}
for name, faulty in faults.items():
    if faulty == text:
        sys.exit(f"constraint_faults: the fault {name} could not be planted")
    with open(os.path.join(out, f"{name}.sdc"), 'w') as copy:
        copy.write(faulty)
    print(os.path.join(out, f"{name}.sdc"))
