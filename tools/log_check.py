"""Fails on log lines of the place-and-route tool that show a constraint matching nothing or an error."""
import re
import sys

REFUSED = [
    (re.compile(r'\[WARNING STA-0(349|363|366|367|368|369|370|471)\]'), 'constraint names an object that is not there or does nothing'),
    (re.compile(r'\bnot found\b'), 'object not found'),
    (re.compile(r'\[ERROR '), 'error'),
    (re.compile(r'^CHECK FAILED'), 'failed check'),
]

failures = 0
for path in sys.argv[1:]:
    with open(path, errors='replace') as log:
        for number, line in enumerate(log, 1):
            for pattern, reason in REFUSED:
                if pattern.search(line):
                    print(f"{path}:{number}: {reason}: {line.rstrip()}")
                    failures += 1
                    break
sys.exit(1 if failures else 0)
