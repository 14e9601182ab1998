#!/usr/bin/env python3
"""Writes faulty copies of a placed DEF and its settings, and expects the floorplan check to refuse each.

The copies are generated into --out on every run and are not committed.
"""
import argparse
import json
import os
import re
import subprocess
import sys


def turn_bank(text):
    """Bank 3 turned by 90 degrees."""
    pattern = re.compile(r'^(\s*- \S*bank\\?\[?3\S* RM_IHPSG13_1P_\d+x64_c2_bm_bist \+ FIXED \( -?\d+ -?\d+ \) )(N|FS)( ;)', re.M)
    text, count = pattern.subn(r'\1W\3', text)
    return text, count == 1


def move_pin(text):
    """job_valid moved to the east edge."""
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    right = die.group(3)
    pattern = re.compile(r'(- job_valid \+ NET job_valid.*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) )(\S+)', re.S)
    text, count = pattern.subn(lambda m: m.group(1) + right + m.group(3) + 'W', text, count=1)
    return text, count == 1


def cut_chain(text):
    """The scan input of one flop of chain 5 left open."""
    pattern = re.compile(r'^(\s*- (\S+) \(.*?\))( \( \S+ SCD \))', re.M)
    nets = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
    body = nets.group(1)
    done = False

    def drop(match):
        nonlocal done
        if done:
            return match.group(0)
        done = True
        return match.group(1)
    body = pattern.sub(drop, body)
    return text[:nets.start(1)] + body + text[nets.end(1):], done


def grid_layer(text):
    """One TopMetal1 strap of VDD moved to TopMetal2, which belongs to the chip."""
    special = re.search(r'^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS', text, re.S | re.M)
    body, count = re.subn(r'(ROUTED|NEW) TopMetal1 ([1-9])', r'\1 TopMetal2 \2', special.group(1), count=1)
    return text[:special.start(1)] + body + text[special.end(1):], count == 1


def face_decision_north(text):
    """The decision memory mirrored to face north, away from the logic below it."""
    pattern = re.compile(r'^(\s*- \S+ RM_IHPSG13_2P_512x32_c2_bm_bist \+ FIXED \( -?\d+ -?\d+ \) )N( ;)', re.M)
    text, count = pattern.subn(r'\1FS\2', text)
    return text, count == 1


FAULTS = [
    ('bank_turned_r90', turn_bank, None, 'orientation'),
    ('pin_on_wrong_edge', move_pin, None, 'pin_sides'),
    ('chain_cut', cut_chain, None, 'scan_chains'),
    ('grid_on_topmetal2', grid_layer, None, 'grid'),
    ('utilization_target', None, {'ICE_UTILIZATION': '0.70'}, 'utilization'),
]

# the tall derivative's own rules
def swap_rows(text):
    """Banks 0 and 1 exchanged, so that an odd bank stands in the north row facing north."""
    pattern = re.compile(r'^(\s*- \S*bank\\?\[?([01])\S* RM_IHPSG13_1P_\d+x64_c2_bm_bist \+ FIXED )(\( -?\d+ -?\d+ \) \S+)( ;)', re.M)
    places = {m.group(2): m.group(3) for m in pattern.finditer(text)}
    if sorted(places) != ['0', '1']:
        return text, False
    text = pattern.sub(lambda m: m.group(1) + places['1' if m.group(2) == '0' else '0'] + m.group(4), text)
    return text, True


# the deep-residual derivative's own rules
FAULTS_DEEP = [
    ('banks_across_rows', swap_rows, None, 'arrangement'),
    ('outline_taken_as_tall', None, {'ICE_OUTLINE': 'tall'}, 'outline'),
]

FAULTS_TALL = [
    ('decision_facing_north', face_decision_north, None, 'arrangement'),
    ('outline_taken_as_wide', None, {'ICE_OUTLINE': 'wide'}, 'outline'),
]


def run_check(check, def_file, settings, lefs):
    command = [sys.executable, check, '--def', def_file, '--settings', settings, '--lef', *lefs]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--check', required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = open(args.def_file).read()
    settings = json.load(open(args.settings))

    passed = failed = 0
    clean = run_check(args.check, args.def_file, args.settings, args.lef)
    if clean.returncode == 0:
        print('ok   clean layout passes')
        passed += 1
    else:
        print('FAIL clean layout does not pass:\n' + clean.stdout[-2000:])
        failed += 1

    faults = FAULTS + {'tall': FAULTS_TALL, 'deep': FAULTS_DEEP}.get(settings.get('ICE_OUTLINE'), [])
    for name, edit, changes, rule in faults:
        def_file, settings_file = args.def_file, args.settings
        if edit:
            faulty, applied = edit(text)
            if not applied:
                print(f"FAIL {name}: the fault could not be planted")
                failed += 1
                continue
            def_file = os.path.join(args.out, f"{name}.def")
            with open(def_file, 'w') as out:
                out.write(faulty)
        if changes:
            settings_file = os.path.join(args.out, f"{name}.json")
            with open(settings_file, 'w') as out:
                json.dump({**settings, **changes}, out)
        result = run_check(args.check, def_file, settings_file, args.lef)
        verdict = re.search(r'^check_floorplan: FAIL \((.*)\)$', result.stdout, re.M)
        if result.returncode != 0 and verdict and rule in verdict.group(1).split(', '):
            print(f"ok   {name}: refused by rule {rule}")
            passed += 1
        else:
            print(f"FAIL {name}: rule {rule} did not refuse it (exit {result.returncode})")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
